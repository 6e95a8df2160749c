# Chains are stitched by location before the clock tree exists, so neighbors on a chain often hang on
# different branches, and every shift path between branches needs hold delay for the skew and the
# derates below the branch point. Once the tree is built, each chain keeps its registers but takes
# them in the order in which a walk of the tree reaches them, so that neighbors share a leaf or a
# branch. The walk takes the eastern branch first, so that every chain ends near the west edge, where
# its scan output is.

# registers in the order of a depth-first walk of the tree from each clock port
proc clock_tree_walk {block ports} {
    set order [dict create]
    foreach port $ports {
        set stack [list [[$block findBTerm $port] getNet]]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set branches {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set name [$master getName]
                set x [lindex [$inst getLocation] 0]
                if {[string match SDF* $name] || [string match DFF* $name]} {
                    lappend branches [list $x register $inst]
                } elseif {[string match ICG* $name]} {
                    lappend branches [list $x net [[$inst findITerm GCLK] getNet]]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                    lappend branches [list $x net [[$inst findITerm Y] getNet]]
                }
            }

            # east first: registers are numbered in that order, and branches go on the stack in the reverse
            set nets {}
            foreach branch [lsort -integer -decreasing -index 0 $branches] {
                lassign $branch x kind object
                if {$kind eq "register"} {
                    if {![dict exists $order $object]} { dict set order $object [dict size $order] }
                } elseif {$object ne "NULL"} {
                    lappend nets $object
                }
            }
            lappend stack {*}[lreverse $nets]
        }
    }
    return $order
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

proc order_chains_by_tree {block clock_ports scan_ports} {
    set order [clock_tree_walk $block $clock_ports]
    foreach port $scan_ports {
        lassign [chain_registers $block $port] registers path_cells
        set old_last [lindex $registers end]
        set ranked {}
        foreach inst $registers {
            if {![dict exists $order $inst]} { error "[$inst getName] of chain $port is not reached from the clock ports" }
            lappend ranked [list [dict get $order $inst] $inst]
        }
        set registers [lmap row [lsort -integer -index 0 $ranked] { lindex $row 1 }]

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
        puts "chain $port in tree order, [llength $registers] registers, leaf changes $before before and $after after, $removed cells removed"
    }
}
