# Chains are stitched by location before the clock tree exists, so neighbors on a chain often hang on
# different leaves, and every shift path between leaves needs hold delay for the skew and the derates
# below the branch point. Once the tree is built, each chain keeps its registers but takes them in a
# snake over the centres of their leaves, so that the registers of one leaf follow each other, the steps
# between leaves stay short for the shift paths' setup, which the func mode times too, and the chain
# still starts and ends at the west edge beside its ports.

# a snake over an even number of strips, on given points: a list of {x y inst}
proc west_snake_points {points strip_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set rows [lsort -integer -index 1 $points]
    set low [lindex $rows 0 1]
    set high [lindex $rows end 1]
    set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip_height * $dbu))))}]
    set count [llength $rows]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $rows [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        set members [lsort -integer -index 0 $members]
        if {$strip % 2} { set members [lreverse $members] }
        lappend order {*}[lmap member $members { lindex $member 2 }]
    }
    return $order
}

# each register at the centre of the clock pins on its clock net
proc leaf_centres {registers} {
    set centres [dict create]
    set points {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $centres $net]} {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            dict set centres $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        lappend points [list {*}[dict get $centres $net] $inst]
    }
    return $points
}

# what a scan net reaches across buffers and inverters, and the buffers and inverters on the way
proc scan_step {net} {
    set reached {}
    set cells {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend reached [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend reached [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lassign [scan_step [[$inst findITerm Y] getNet]] more inner
            if {[llength $more]} {
                lappend reached {*}$more
                if {![string match scan_out_buffer_* [$inst getName]]} { lappend cells $inst {*}$inner }
            }
        }
    }
    return [list $reached $cells]
}

# registers of one chain from its scan port, and the cells that repair put on the way
proc chain_registers {block port} {
    set registers {}
    set cells {}
    set net [[$block findBTerm scan_in\[$port\]] getNet]
    while 1 {
        lassign [scan_step $net] reached inner
        if {[llength $reached] != 1 || [lindex $reached 0 0] ne "flop"} break
        lappend registers [lindex $reached 0 1]
        lappend cells {*}$inner
        set net [[[lindex $reached 0 1] findITerm QN] getNet]
    }
    if {$reached ne [list [list port scan_out\[$port\]]]} {
        set names [lmap item $reached { expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]} }]
        error "chain $port ends at [join $names {, }] from [$net getName] after [llength $registers] registers"
    }
    return [list $registers $cells]
}

# the input pin on a register's output net from which buffers alone lead to the scan output
proc port_entry {net port} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set path [[$inst findITerm Y] getNet]
        while 1 {
            if {[llength [$path getBTerms]]} {
                if {[[lindex [$path getBTerms] 0] getName] eq $port && [llength [$path getITerms]] == 1} { return $iterm }
                break
            }
            set loads [lmap load [$path getITerms] { if {[$load isInputSignal]} { set load } else continue }]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} break
            set path [[$next findITerm Y] getNet]
        }
    }
    error "no path of buffers alone from [$net getName] to $port"
}

proc order_chains_by_tree {block scan_ports strip_height} {
    foreach port $scan_ports {
        lassign [chain_registers $block $port] registers path_cells
        set old_last [lindex $registers end]
        set registers [west_snake_points [leaf_centres $registers] $strip_height]

        # a chain must neither start nor end on the first stage of a synchronizer
        foreach end {0 end} inner {1 end-1} {
            if {[string match *.meta* [[lindex $registers $end] getName]]} {
                set first [lindex $registers $end]
                lset registers $end [lindex $registers $inner]
                lset registers $inner $first
            }
        }

        # neighbors on different leaves, before and after
        set before 0
        set previous {}
        foreach inst [lindex [chain_registers $block $port] 0] {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr before }
            set previous $leaf
        }

        set net [[$block findBTerm scan_in\[$port\]] getNet]
        foreach inst $registers {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # cells that served only the old order go
        set removed 0
        foreach inst [lreverse $path_cells] {
            set out [[$inst findITerm Y] getNet]
            if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
        }

        # the cells to the scan output follow the new last register; repair may have moved the port off
        # scan_out_buffer, so they are found from the old last register
        set entry [port_entry [[$old_last findITerm QN] getNet] scan_out\[$port\]]
        $entry disconnect
        $entry connect $net
        lassign [[lindex $registers end] getLocation] x y
        [$entry getInst] setLocation $x $y

        set after 0
        set previous {}
        foreach inst [lindex [chain_registers $block $port] 0] {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr after }
            set previous $leaf
        }
        if {[llength [lindex [chain_registers $block $port] 0]] != [llength $registers]} { error "chain $port lost registers in the new order" }
        puts "chain $port leaf by leaf, [llength $registers] registers, leaf changes $before before and $after after, $removed cells removed"
    }
}
