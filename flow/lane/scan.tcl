# SDFH has only QN, like DFFHQN, so chains invert at every flop. The scan flop has extra pins,
# so each flop is rebuilt under its own name rather than swapped in place.
# Spare flops for metal-only changes stay off the chains.

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc swap_scan_flops {block} {
    set db [ord::get_db]
    set enable [port_net $block scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set name [$inst getName]
        set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    puts "scan flops swapped: $count"

    # synthesis ties the test enable of the clock gates that it infers low, which would stop
    # their flops in shift, so every gate takes scan_en and the ties left driving nothing go
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        set old_net [$test_pin getNet]
        if {$old_net eq $enable} continue
        $test_pin disconnect
        $test_pin connect $enable
        incr gates
    }
    set ties 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {$loaded} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr ties
    }
    puts "clock gates moved to scan_en: $gates, ties removed: $ties"

    # flops with an asynchronous set or clear have no scan twin and stay out of the chains
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $master]} {
            puts "left out of the chains: [$inst getName]"
        } elseif {[string match DFF* $master]} {
            error "flop [$inst getName] ($master) has no scan twin"
        }
    }
}

# chain c takes the c-th horizontal band of flops, bottom up, and snakes through strips of it,
# an even number so that it starts and ends at the west edge beside its ports
proc stitch_scan_chains {block chain_count strip_height {order_by location}} {
    set dbu [$block getDefUnits]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]

    # once the clock tree stands, a flop sorts at the centre of its clock net, so that the flops of one
    # leaf follow each other and only the steps between leaves see clock skew in hold
    if {$order_by eq "clock"} {
        set members {}
        foreach flop $flops {
            dict lappend members [[[lindex $flop 2] findITerm CLK] getNet] $flop
        }
        set centres {}
        dict for {net group} $members {
            set count [llength $group]
            dict set centres $net [list [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 0 }]] / $count}] \
                [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / $count}]]
        }
        set flops [lmap flop [lsort -integer -index 0 $flops] {
            set inst [lindex $flop 2]
            list {*}[dict get $centres [[$inst findITerm CLK] getNet]] $inst
        }]
        set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    }
    set total [llength $flops]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
        set low [lindex $band 0 1]
        set high [lindex $band end 1]
        set strips [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $strip_height * $dbu))))}]
        set step [expr {($high - $low + 1) / double($strips)}]
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set members {}
            foreach flop $band {
                if {min($strips - 1, int(([lindex $flop 1] - $low) / $step)) == $strip} { lappend members $flop }
            }
            set members [lsort -integer -index 0 $members]
            if {$strip % 2} { set members [lreverse $members] }
            lappend order {*}$members
        }

        set previous [port_net $block scan_in\[$chain\]]
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst QN]
        }

        # the tie that holds the port low in the RTL gives way to a buffer from the last flop
        set out [port_net $block scan_out\[$chain\]]
        set buffer [$block findInst scan_out_buffer_$chain]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {$driver eq $buffer} continue
                if {![string match TIE* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$driver getName]" }
                odb::dbInst_destroy $driver
            }
        }
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
            [$buffer findITerm Y] connect $out
        }
        [$buffer findITerm A] connect $previous
        lassign [[lindex $order end 2] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan chain $chain: [llength $order] flops"
    }
}

# each chain runs from its scan_in to its scan_out through every flop once, across the buffers and
# inverter pairs that repair puts in
proc scan_reach {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend found {*}[scan_reach [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc check_scan_chains {block chain_count} {
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr flops }
    }
    set total 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        while {[llength [set reached [scan_reach $net]]] == 1 && [lindex $reached 0 0] eq "flop"} {
            incr length
            set net [[[lindex $reached 0 1] findITerm QN] getNet]
        }
        if {$reached ne [list [list port scan_out\[$chain\]]]} { error "scan chain $chain ends at {$reached} after $length flops" }
        puts "scan chain $chain: $length flops"
        incr total $length
    }
    if {$total != $flops} { error "scan chains hold $total of $flops scan flops" }
}
