source flow/lane/read.tcl
source flow/lane/scan.tcl
source flow/lane/summary.tcl
read_db $lane/placed.odb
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
    if {![[$inst getMaster] isBlock]} continue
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
    set step [expr {2 * [$block getDefUnits]}]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {2 * $pin_x < [$box xMin] + [$box xMax]} {
        $gate setLocation [expr {[$box xMin] - $step}] $pin_y
    } else {
        $gate setLocation [expr {[$box xMax] + $step / 2}] $pin_y
    }
}
detailed_placement

clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
    -max_slew $env(CLOCK_MAX_SLEW) -max_skew $env(CLOCK_MAX_SKEW)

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

# each SRAM's gate is fed from two levels above the nearest ungated leaf, because one strong stage into
# the heavy clock pin takes about as long as the two levels it skips; the gate is that strong stage, since
# the smallest gate took 179 ps into the pin at SS, and its late edge cost hold at every SRAM input
foreach sram $srams gate $sram_gates {
    set pin [$gate findITerm CLK]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set nearest [lindex $leaves 0]
    set best inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
    set feed [[$parent findITerm A] getNet]
    set name [$sram getName]
    $pin connect $feed
    puts [format "%s fed from %s, above %s, %.1f um away" $name [$feed getName] [$nearest getName] \
        [expr {$best / double([$block getDefUnits])}]]
}

# chains again, leaf by leaf of the tree
stitch_scan_chains $block $env(SCAN_CHAINS) 5.0 clock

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
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement
check_scan_chains $block $env(SCAN_CHAINS)
estimate_parasitics -placement
report_stage cts

write_db $lane/cts.odb
write_def $lane/cts.def
