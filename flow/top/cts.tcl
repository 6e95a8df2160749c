source flow/top/read.tcl
source flow/top/summary.tcl
source flow/lane/scan.tcl
source flow/scan_order.tcl
read_db $top/placed.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers,
# so their clock gates stay off the clock net until the register tree is built
set clock_net [[$block findBTerm clk] getNet]
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "asq_lane"} continue
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate [$gate getInst]
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne $clock_net} { error "[$gate getName]/CLK is not on the clock port's net" }
    $pin disconnect
    lappend srams $inst
    lappend sram_gates $gate

    # the gate drives the SRAM's heavy clock pin alone, so it is a strong one and stands beside that pin,
    # outside the macro
    $gate swapMaster [[ord::get_db] findMaster $env(SRAM_CLOCK_GATE)]
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {2 * $pin_x < [$box xMin] + [$box xMax]} {
        $gate setLocation [expr {[$box xMin] - [dbu 2.0]}] $pin_y
    } else {
        $gate setLocation [expr {[$box xMax] + [dbu 1.0]}] $pin_y
    }
}

# the lane clock gates leave the tree too
# a lane's own tree takes about as long as the top's, so its gate is fed high up in the tree by buffers of
# its own; left on the tree, the gates sit at its leaves and every register is delayed by a lane's tree
set lane_gates {}
set lane_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "asq_lane"} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "[$inst getName]/clk is not driven by a clock gate" }
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne $clock_net} { error "[$gate getName]/CLK is not on the clock port's net" }
    $pin disconnect
    lappend lane_gates $gate
    lappend lane_blocks $inst

    # the gate goes beside the lane's clock pin, since its weak output can't drive a long wire
    $gate swapMaster [[ord::get_db] findMaster $env(LANE_CLOCK_GATE)]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    $gate setLocation [expr {$pin_x - [dbu 2.0]}] $pin_y
}

# the register tree's own clock gates, LVT as the tree is, and strong enough to drive their branches
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates || $inst in $lane_gates} continue
    $inst swapMaster [[ord::get_db] findMaster $env(TREE_CLOCK_GATE)]
}

# The write distribution's lane registers stand at the four lanes' write pins, over the die, so one gate
# for all of them gave the deepest branch of the tree, 85 ps after the rest of the producer path's leaf.
# The gate is copied for each lane that its registers feed and stands beside that lane's registers.
proc lane_fed {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "asq_lane"} { return $inst }
        if {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
            set found [lane_fed [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
foreach name $env(PER_LANE_CLOCK_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "clock gate $name is not in the design" }
    set groups [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set register [$iterm getInst]
        set lane ""
        foreach output [$register getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set lane [lane_fed [$output getNet] 4] }
        }
        if {$lane eq ""} { error "[$register getName] behind $name feeds no lane" }
        dict lappend groups [$lane getName] $iterm
    }
    lassign [$gate getLocation] gate_x gate_y
    set nearest {}
    set best inf
    dict for {lane pins} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set centres $lane [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        lassign [dict get $centres $lane] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best} {
            set nearest $lane
            set best $distance
        }
    }
    dict for {lane pins} $groups {
        lassign [dict get $centres $lane] x y
        if {$lane eq $nearest} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$lane]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block ${name}_${lane}_net]
        [$copy findITerm GCLK] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts "$name copied for [dict size $groups] lanes: [join [lmap {lane pins} $groups { format {%s %d} $lane [llength $pins] }] {, }]"
}

# The builder balances every branch against the deepest, and the deepest hung from gates whose registers
# lie far apart: the producer path's rows over 290 um of the north band, the fill data over 156 by 157 um,
# and groups of six control registers spread over the die 160 ps below their gates. Such a gate is copied
# until the registers of each copy span at most GATE_SPAN (half the perimeter of their box), cutting each
# group across its longer side, and each copy stands at the middle of its registers.
proc register_box {pins} {
    set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
    set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc split_by_span {pins span} {
    lassign [register_box $pins] x0 y0 x1 y1
    if {[llength $pins] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} { return [list $pins] }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] [split_by_span [lrange $sorted $half end] $span]
}
set span [dbu $env(GATE_SPAN)]
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $sram_gates || $gate in $lane_gates} continue
    set pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set parts [split_by_span $pins $span]
    if {[llength $parts] < 2} continue
    set name [$gate getName]
    set index 0
    foreach part $parts {
        lassign [register_box $part] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_part$index]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block ${name}_part${index}_net]
            [$copy findITerm GCLK] connect $net
            foreach pin $part {
                $pin disconnect
                $pin connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
}
puts "clock gates copied for spread registers: $copies copies"
detailed_placement

# a buffer at least every CLOCK_BUFFER_DISTANCE keeps the trunks that go round the lanes as fast as the
# builder expects them, and the upper half of the levels get the wider rule, which took 13 ps off the tree at SS
clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
    -max_slew $env(CLOCK_MAX_SLEW) -max_skew $env(CLOCK_MAX_SKEW) \
    -distance_between_buffers $env(CLOCK_BUFFER_DISTANCE) -apply_ndr $env(CLOCK_NDR)

# The ring node's registers stand on the far side of the die from the ring_clk pin, and with 150 um between
# buffers the slew at one of its trunk's buffers reached 334 ps against the cells' 320 ps. A wire of the
# ring's tree longer than RING_WIRE_REACH gets a buffer halfway.
set ring_pending [list [[$block findBTerm ring_clk] getNet]]
set repeaters 0
while {[llength $ring_pending]} {
    set ring_pending [lassign $ring_pending net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set from [[$driver getInst] getLocation]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend ring_pending [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y
        lassign $from from_x from_y
        if {abs($x - $from_x) + abs($y - $from_y) <= [dbu $env(RING_WIRE_REACH)]} continue
        set name ring_clock_repeater_[incr repeaters]
        insert_buffer -buffer_cell $env(LANE_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/A] \
            -buffer_name $name -net_name ${name}_net
        set repeater [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        $repeater setLocation [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]
    }
}
puts "ring clock repeaters: $repeaters"

# leaf buffers of the ungated tree, those that drive registers without a clock gate between
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        lappend pending $out
        foreach load [$out getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {![llength $leaves]} { error "the clock tree has no ungated leaf buffer" }

proc nearest_leaf {leaves x y} {
    set nearest [lindex $leaves 0]
    set best inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    return [list $nearest $best]
}

# each SRAM's gate is fed from two levels above the nearest ungated leaf, because one strong stage into
# the heavy clock pin takes about as long as the two levels it skips; the gate is that strong stage, since
# the smallest gate took 179 ps into the pin at SS, and its late edge cost hold at every SRAM input
foreach sram $srams gate $sram_gates {
    set pin [$gate findITerm CLK]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $leaves $pin_x $pin_y] nearest best
    set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
    set feed [[$parent findITerm A] getNet]
    set name [$sram getName]
    $pin connect $feed
    puts [format "%s fed from %s, above %s, %.1f um away" $name [$feed getName] [$nearest getName] \
        [expr {$best / double([$block getDefUnits])}]]
}

# each lane clock gate is fed by two buffers of its own, one beside the buffer that it taps and one halfway
# to the gate, so that the long wires to the lanes load neither the root nor the tree
set root [[lindex [$clock_net getITerms] 0] getInst]
if {[llength [$clock_net getITerms]] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    error "the clock port does not drive a single root buffer"
}
set feed_net [[$root findITerm Y] getNet]
lassign [$root getLocation] feed_x feed_y
# the new cells and nets are named after the lane, since the gate's escaped name breaks the SPEF reader,
# and a net named like a cell has its SPEF nodes read as that cell's pins
set lane_feeds {}
foreach gate $lane_gates lane $lane_blocks {
    set name [$gate getName]
    set pin [$gate findITerm CLK]
    $pin connect $feed_net
    insert_buffer -buffer_cell $env(LANE_CLOCK_BUFFER) -load_pins [get_pins $name/CLK] \
        -buffer_name [$lane getName]_clock_far -net_name [$lane getName]_clock_far_net
    set far [[[$pin getNet] getFirstOutput] getInst]
    insert_buffer -buffer_cell $env(LANE_CLOCK_BUFFER) -load_pins [get_pins [$far getName]/A] \
        -buffer_name [$lane getName]_clock_near -net_name [$lane getName]_clock_near_net
    set near [[[[$far findITerm A] getNet] getFirstOutput] getInst]
    lassign [$gate getLocation] gate_x gate_y
    $far setLocation [expr {($feed_x + $gate_x) / 2}] [expr {($feed_y + $gate_y) / 2}]
    $near setLocation $feed_x $feed_y
    lappend lane_feeds [list $gate $near $far]
}

# where a lane's own tree is deeper than the top's register tree can wait for, that tree starts a chain of
# TOP_TREE_DELAY buffers after the root
set feeds [lmap feed $lane_feeds { lindex $feed 1 }]
set tree_loads {}
foreach iterm [$feed_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $feeds} { lappend tree_loads $iterm }
}
set loads [lmap iterm $tree_loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set follower [lindex $tree_loads 0]
for {set stage 0} {$stage < $env(TOP_TREE_DELAY)} {incr stage} {
    insert_buffer -buffer_cell $env(CLOCK_ROOT_BUFFER) -load_pins $loads \
        -buffer_name top_tree_delay_$stage -net_name top_tree_delay_net_$stage
    set buffer [[[$follower getNet] getFirstOutput] getInst]
    set follower [$buffer findITerm A]
    set loads [get_pins [$buffer getName]/A]
}

# From the root a lane's clock comes too early, so each lane's feed taps the tree at the level where the
# lane's registers, its own insertion delay behind its pin, come nearest the mean arrival at the top's
# registers. Each candidate is tried in place on placement estimates, which came within 3% of the
# extracted tree, where a trial global route read 11% over it (record clock_02).
estimate_parasitics -placement
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
}
set mean [expr {$sum / $count}]
proc feed_lane {near far tap gate} {
    [$near findITerm A] disconnect
    [$near findITerm A] connect [[$tap findITerm Y] getNet]
    lassign [$tap getLocation] tap_x tap_y
    lassign [$gate getLocation] gate_x gate_y
    $near setLocation $tap_x $tap_y
    $far setLocation [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]
}
foreach lane $lane_blocks feed $lane_feeds {
    lassign $feed gate near far
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    set inst [lindex [nearest_leaf $leaves $gate_x $gate_y] 0]
    while 1 {
        if {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] < $mean - $env(LANE_CLOCK_INSERTION)} {
            lappend candidates $inst
        }
        if {$inst eq $root} break
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    set tap $root
    set best inf
    foreach candidate $candidates {
        feed_lane $near $far $candidate $gate
        estimate_parasitics -placement
        set error [expr {[get_property [get_pins [$lane getName]/clk] arrival_max_rise] + $env(LANE_CLOCK_INSERTION) - $mean}]
        if {abs($error) < abs($best)} {
            set tap $candidate
            set best $error
        }
    }
    feed_lane $near $far $tap $gate
    puts [format "%s clock fed from %s, its registers %+.1f ps from the mean" [$lane getName] [[[$tap findITerm Y] getNet] getName] $best]
    if {abs($best) > $env(LANE_CLOCK_TOLERANCE)} {
        error "[$lane getName]: no tap brings its registers within $env(LANE_CLOCK_TOLERANCE) ps of the mean"
    }
}
estimate_parasitics -placement
puts [format "mean register clock arrival %.1f ps on placement estimates" $mean]

# the top's own chains again, leaf by leaf of the tree
order_chains_by_tree $block {16 17 18 19} 5.0

# a buffer at every port that switches
buffer_ports

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_built

# drivers and loads, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# hold at the ports needs more delay than buffers give, because their budgets count from the mean arrival
# and the derates of the whole tree fall on one side, so the kit's delay cells are free for this repair
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set_dont_use $env(HOLD_CELLS)
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts

write_db $top/cts.odb
write_def $top/cts.def
