# The top's own chains are split by clock domain: three on clk, one on ring_clk, on scan ports 16 to 19.
# Ports 0 to 15 carry the lane chains, which the RTL passes through.

# clock port behind a register, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no driver on the clock of [$inst getName]" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$inst getName] comes from $master"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# registers in a snake over strips of the given height, bottom up
proc snake {registers strip_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set rows {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend rows [list [expr {int($y / ($strip_height * $dbu))}] $x $inst]
    }
    set order {}
    set strip {}
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        if {[llength $strip] && [lindex $row 0] != [lindex $strip 0 0]} {
            lappend order {*}[expr {[lindex $strip 0 0] % 2 ? [lreverse $strip] : $strip}]
            set strip {}
        }
        lappend strip $row
    }
    lappend order {*}[expr {[lindex $strip 0 0] % 2 ? [lreverse $strip] : $strip}]
    return [lmap row $order { lindex $row 2 }]
}

proc stitch_chain {block port registers} {
    # a chain must neither start nor end on the first stage of a synchronizer
    foreach end {0 end} inner {1 end-1} {
        if {[string match *.meta* [[lindex $registers $end] getName]]} {
            set first [lindex $registers $end]
            lset registers $end [lindex $registers $inner]
            lset registers $inner $first
        }
    }

    set previous [port_net $block scan_in\[$port\]]
    foreach inst $registers {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # the tie that holds the port low in the RTL gives way to a buffer from the last register
    set out [port_net $block scan_out\[$port\]]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} { error "scan_out\[$port\] is driven by [$driver getName]" }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    lassign [[lindex $registers end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan chain $port: [llength $registers] registers"
}

# registers of one chain in a snake over an even number of strips, so that it starts and ends at the
# west edge beside the scan ports
proc west_snake {registers strip_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set rows [lsort -integer -index 0 [lmap inst $registers { list [lindex [$inst getLocation] 1] $inst }]]
    set low [lindex $rows 0 0]
    set high [lindex $rows end 0]
    set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip_height * $dbu))))}]
    set count [llength $rows]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lmap row [lrange $rows [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]] {
            set inst [lindex $row 1]
            list [lindex [$inst getLocation] 0] $inst
        }]
        set members [lsort -integer -index 0 $members]
        if {$strip % 2} { set members [lreverse $members] }
        lappend order {*}[lmap member $members { lindex $member 1 }]
    }
    return $order
}

proc stitch_top_chains {block strip_height} {
    set domains [dict create clk {} ring_clk {}]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            dict lappend domains [clock_port $inst] $inst
        }
    }
    if {[dict size $domains] != 2} { error "scan registers on clocks [dict keys $domains], expected clk and ring_clk" }

    # the clk registers in three bands of equal count, bottom up, one chain each
    set core [lsort -integer -index 0 [lmap inst [dict get $domains clk] { list [lindex [$inst getLocation] 1] $inst }]]
    set count [llength $core]
    foreach port {16 17 18} part {0 1 2} {
        set band [lmap row [lrange $core [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]] { lindex $row 1 }]
        stitch_chain $block $port [west_snake $band $strip_height]
    }
    stitch_chain $block 19 [snake [dict get $domains ring_clk] $strip_height]
}
