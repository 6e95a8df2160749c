source flow/top/read.tcl
source flow/lane/scan.tcl
source flow/top/scan.tcl
read_db $top/floorplan.odb
read_sdc $env(TOP_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PNR_SEED)
estimate_parasitics -placement
write_db $top/global_place.odb
write_def $top/global_place.def

# the fences have done their work; legalization would keep repair buffers out of them
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# scan chains by clock domain and location, then spare cells off the chains, then supplies for both
stitch_top_chains $block 5.0
source flow/spares.tcl
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# nets that cross a lane from its far edge to a band, such as the northern lanes' read rows on their way
# to the south band, run straight over the lane on M7, where no buffer can stand; repair would buffer them
# through the channels instead, and the buffers crowd the mouth of the channel crossing
# clock nets are left to the tree
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "asq_lane"} { lappend lane_boxes [$inst getBBox] }
}
set crossing_nets 0
set crossing_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $env(CROSSING_NET_PINS)} continue
    # a net from an input port would keep the port's weak driving cell over the whole crossing, so repair
    # buffers it instead
    if {[$net getFirstOutput] eq "NULL"} continue
    set points {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} { set clocked 1 }
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points [list $x $y] }
    }
    set crosses 0
    if {$clocked} continue
    foreach box $lane_boxes {
        set above 0
        set below 0
        foreach point $points {
            lassign $point x y
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            if {$y >= [$box yMax]} { set above 1 }
            if {$y <= [$box yMin]} { set below 1 }
        }
        if {$above && $below} { set crosses 1 }
    }
    if {!$crosses} continue

    # a register's weak output would reach the far side too slowly, so a strong buffer beside the
    # register drives the crossing instead
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $env(CROSSING_DRIVER)] crossing_driver_$crossing_drivers]
        set far [odb::dbNet_create $block crossing_net_$crossing_drivers]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $far
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far
        lassign [$driver getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $far
        incr crossing_drivers
    }
    $net setDoNotTouch 1
    incr crossing_nets
}
global_connect
puts "$crossing_nets nets cross a lane unbuffered, $crossing_drivers of them from a buffer beside their register"

# slew, capacitance and fanout repair, then legal places
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair on the placed wires, so that the long nets to the lanes and ports are buffered for delay
# rather than for slew alone
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $top/placed.odb
write_def $top/placed.def
write_verilog -remove_cells {TAPCELL*} $top/placed.v

source flow/top/report.tcl

# netlist for the equivalence check, without the scan outputs that the RTL ties low or passes from the lanes
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells {TAPCELL*} $top/placed_functional.v

