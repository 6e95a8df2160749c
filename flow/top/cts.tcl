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
detailed_placement

# a buffer at least every CLOCK_BUFFER_DISTANCE keeps the trunks that go round the lanes as fast as the
# builder expects them, and trunks without a wider rule leave room in the crossing of the channels
clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
    -max_slew $env(CLOCK_MAX_SLEW) -max_skew $env(CLOCK_MAX_SKEW) \
    -distance_between_buffers $env(CLOCK_BUFFER_DISTANCE) -apply_ndr none

# The producer skid entries and the write distribution exchange a row every cycle across four clock gates
# of 521 to 556 registers each, which the builder hangs on four leaves. On the extracted routes their
# branches came apart by up to 40 ps, and the last repair put about 2,000 hold cells on those paths, so
# the gates are fed from one leaf, the one nearest their middle, and share all of the tree above them.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $env(SHARED_CLOCK_GATES) {
        if {[string match $pattern [$inst getName]]} { lappend gates $inst }
    }
}
if {[llength $gates] < 2} { error "clock gates $env(SHARED_CLOCK_GATES): [llength $gates] found, expected two or more" }
set sum_x 0
set sum_y 0
foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $gates]}]
set middle_y [expr {$sum_y / [llength $gates]}]
set nearest {}
set best inf
foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
        set nearest $gate
        set best $distance
    }
}
set feed [[$nearest findITerm CLK] getNet]
foreach gate $gates {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] eq $feed} continue
    $pin disconnect
    $pin connect $feed
}
puts "[llength $gates] clock gates fed from [$feed getName]: [join [lmap gate $gates { $gate getName }] {, }]"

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

# each lane clock gate is fed from the tree's first branch by two buffers of its own, one beside the
# branch's driver and one halfway to the gate, so that the long wires to the lanes load neither the root
# nor the tree
set root [[lindex [$clock_net getITerms] 0] getInst]
if {[llength [$clock_net getITerms]] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    error "the clock port does not drive a single root buffer"
}
set feed_driver $root
while 1 {
    set loads {}
    foreach iterm [[[$feed_driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set feed_driver [[lindex $loads 0] getInst]
}
set feed_net [[$feed_driver findITerm Y] getNet]
lassign [$feed_driver getLocation] feed_x feed_y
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

# from there a lane's clock comes too early, and the placement estimate of the tree is too short, so
# each lane's feed moves down the tree to the level whose arrival on a trial global route leaves the
# lane's own insertion delay to reach the mean arrival at the registers
global_route -allow_congestion
estimate_parasitics -global_routing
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
set feed_arrival [get_property [get_pins [$feed_driver getName]/Y] arrival_max_rise]
foreach lane $lane_blocks feed $lane_feeds {
    lassign $feed gate near far
    set extra [expr {$mean - $env(LANE_CLOCK_INSERTION) - [get_property [get_pins [$lane getName]/clk] arrival_max_rise]}]
    lassign [$gate getLocation] gate_x gate_y
    set inst [lindex [nearest_leaf $leaves $gate_x $gate_y] 0]
    set tap $feed_driver
    set mismatch [expr {abs($extra)}]
    while {$inst ne $feed_driver && $inst ne $root} {
        set later [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - $feed_arrival}]
        if {abs($extra - $later) < $mismatch} {
            set tap $inst
            set mismatch [expr {abs($extra - $later)}]
        }
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    if {$tap ne $feed_driver} {
        [$near findITerm A] disconnect
        [$near findITerm A] connect [[$tap findITerm Y] getNet]
        lassign [$tap getLocation] tap_x tap_y
        $near setLocation $tap_x $tap_y
        $far setLocation [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]
    }
    puts [format "%s clock fed from %s, %.1f ps later wanted" [$lane getName] [[[$tap findITerm Y] getNet] getName] $extra]
}
puts [format "mean register clock arrival %.1f ps on the trial route" $mean]

# even from the tree's first branch the lanes' registers came after the top's on the extracted routes,
# because a lane's own tree is nearly as deep as the top's, so the top's register tree starts a chain of
# TOP_TREE_DELAY buffers later than the lane feeds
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
