source flow/top/read.tcl
source flow/lane/scan.tcl
read_verilog $top/synth.v
link_design $env(DESIGN_NAME)
read_sdc $env(TOP_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# constraints must reach every endpoint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string match *unconstrained* $unconstrained]} {
    puts $unconstrained
    error "unconstrained endpoints after reading $env(TOP_SDC_FILE)"
}

# cells and macros by kind, the lanes counted at their full outline
set cell_area 0.0
set macro_area 0.0
set lanes {}
set staging {}
set tile_table {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    switch [$master getName] {
        asq_lane { lappend lanes $inst }
        fakeram7_64x256 { lappend staging $inst }
        fakeram_256x64 { lappend tile_table $inst }
    }
}
if {[llength $lanes] != 4 || [llength $staging] != 2 || [llength $tile_table] != 1} {
    error "expected four lanes, two staging SRAMs and one tile table, found [llength $lanes], [llength $staging] and [llength $tile_table]"
}
set lanes [lmap entry [lsort -integer -index 0 [lmap inst $lanes {
    regexp {(\d+)[^0-9]*$} [$inst getName] -> index
    list $index $inst
}]] { lindex $entry 1 }]

# outline
# the west band and the lane array are fixed; the square core was derived from the synthesized netlist at
# the starting utilization and is kept, so that the power grid and its bumps stay where they are
# the rest goes to the east band and to equal north and south bands
set row_height 0.270
set site_width 0.054
proc grid_up {value pitch} { return [expr {ceil($value / $pitch - 1e-6) * $pitch}] }
proc grid_down {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }

# a macro's pins sit on its own routing tracks, so its corner goes on a multiple of the track
# pitches: 0.144 um across (M3 and M5, whose vias reach the west pins) and 2.16 um up (M4, and a
# whole number of rows); both channels round up, so that neither is under LANE_CHANNEL
set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set column_step [grid_up [expr {$lane_width + $env(LANE_CHANNEL)}] 0.144]
set row_step [grid_up [expr {$lane_height + $env(LANE_CHANNEL)}] 2.16]
set array_width [expr {$column_step + $lane_width}]
set array_height [expr {$row_step + $lane_height}]
set core_width [expr {$env(CORE_SITES) * $site_width}]
set core_height [expr {$env(CORE_ROWS) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $env(CORE_UTILIZATION)) > 0.5} {
    error [format "starting utilization %.2f%% is off the target of %s%%, so the outline must be derived again" \
        $utilization $env(CORE_UTILIZATION)]
}

set margin $env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set array_left [grid_up [expr {$core_left + $env(WEST_BAND)}] 0.048]
set array_bottom [grid_down [expr {$core_bottom + ($core_height - $array_height) / 2.0}] 2.16]
set west_band [expr {$array_left - $core_left}]
set east_band [expr {$core_right - $array_left - $array_width}]
set south_band [expr {$array_bottom - $core_bottom}]
set north_band [expr {$core_top - $array_bottom - $array_height}]
if {$east_band < 2 * $env(NEIGHBOR_STAGE_WIDTH) || $north_band < $env(NEIGHBOR_STRIP) + 10.0} {
    error [format "outline too small for its bands: east %.2f um, north %.2f um" $east_band $north_band]
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "bands: west %.3f, east %.3f, north %.3f, south %.3f um; lane channels %.3f across, %.3f up" \
    $west_band $east_band $north_band $south_band \
    [expr {$column_step - $lane_width}] [expr {$row_step - $lane_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# lanes
# two columns, lanes 0 and 1 west, 2 and 3 east, so that the producer and consumer bytes
# of each column lie above and below it; every lane R0, write pins north and read pins south
set lane_x [list $array_left [expr {$array_left + $column_step}]]
set lane_y [list $array_bottom [expr {$array_bottom + $row_step}]]
foreach inst $lanes column {0 0 1 1} row {1 0 1 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [lindex $lane_x $column] [lindex $lane_y $row]]
}

# west band SRAMs flush with the core edge, mirrored so that their pins face the logic
# staging buffers on either side of the array's middle, the tile table above them
set middle [expr {$array_bottom + $array_height / 2.0}]
set halo $env(MACRO_HALO)
set staging_height [um [[[lindex $staging 0] getMaster] getHeight]]
set staging_high [grid_up [expr {$middle + $halo}] 2.16]
set staging_low [grid_down [expr {$middle - $halo - $staging_height}] 2.16]
set table_bottom [grid_up [expr {$staging_high + $staging_height + 2 * $halo}] 2.16]
foreach inst [concat $staging $tile_table] bottom [list $staging_high $staging_low $table_bottom] {
    place_macro -macro_name [$inst getName] -orientation MY -exact -location [list $core_left $bottom]
}

set macros [concat $lanes $staging $tile_table]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# macros must lie inside the core, apart, and on the manufacturing grid
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
foreach pair [list [lrange $lanes 0 1] [lrange $lanes 2 3] [list [lindex $lanes 0] [lindex $lanes 2]]] {
    lassign $pair first second
    set gap [expr {max([um [[$second getBBox] xMin]] - [um [[$first getBBox] xMax]], \
        [um [[$first getBBox] yMin]] - [um [[$second getBBox] yMax]])}]
    if {$gap > 12.0 + 1e-6} { error [format "channel of %.2f um between lanes, over 12 um" $gap] }
}

# scan flops in place of plain ones before the cells move
# the swap drops a cell from its group, so it comes before the fences
# the reset synchronizers keep their asynchronous flops, which have no scan twin
if {[catch {swap_scan_flops $block} message]} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { error $message }
    }
}

# registers at the ends of a net
# port buffers, inverters behind QN and the clamp gates are passed through, downstream from a driver
# or upstream from a load
proc net_registers {net downstream} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] != $downstream} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            } elseif {[regexp {^(BUF|INV)} $master] || ([string match AND2* $master] && [string match *u_clamp* [$inst getName]])} {
                lappend nets [[$inst findITerm [expr {$downstream ? "Y" : "A"}]] getNet]
            }
        }
    }
    return $registers
}

proc fence {block name box registers} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    puts [format "%-24s %4d cells in %s um" $name [llength $registers] [join [lmap value $box { format %.2f $value }] " "]]
}

# neighbor bus stages in the outer strip of the north band, one at each end
# they are found by their ports, so that the placer can't pull them together towards the middle
set strip_bottom [expr {$core_top - $env(NEIGHBOR_STRIP)}]
set stage_width $env(NEIGHBOR_STAGE_WIDTH)
foreach {name pattern box} [list \
        neighbor_west nbr_in_* [list $core_left $strip_bottom [expr {$core_left + $stage_width}] $core_top] \
        neighbor_east nbr_out_* [list [expr {$core_right - $stage_width}] $strip_bottom $core_right $core_top]] {
    set registers {}
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend registers {*}[net_registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]]
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] != 513} { error "$name stage: [llength $registers] registers at $pattern, expected 513" }
    fence $block $name $box $registers
}

# registers that drive lane inputs, and the lane output clamps with the registers right behind them, in
# front of the lane edge that they serve
# the lane budgets (300 ps in, 350 ps out) leave no time for a wire across a lane, while the logic on
# the far side of these registers has the whole cycle; a register that serves several lanes or edges is
# left free, and so is a lane output that reaches more than one register, such as a FIFO's entries
# the channel between the lane rows holds the south strip of one lane and the north strip of the other
set depth_up [expr {min($env(LANE_INTERFACE_DEPTH), ($row_step - $lane_height) / 2.0)}]
set depth_across [expr {min($env(LANE_INTERFACE_DEPTH), $column_step - $lane_width)}]
set owners {}
set strip_names {}
set row_registers {}
foreach inst $lanes {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] left bottom right top_edge
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set pin [$iterm getBBox]
        if {[um [$pin yMax]] >= $top_edge - 0.001} {
            set edge north
            set strip [list $left $top_edge $right [expr {$top_edge + $depth_up}]]
        } elseif {[um [$pin yMin]] <= $bottom + 0.001} {
            set edge south
            set strip [list $left [expr {$bottom - $depth_up}] $right $bottom]
        } else {
            set edge west
            set strip [list [expr {$left - $depth_across}] $bottom $left $top_edge]
        }
        set strip [lmap value $strip { format %.3f $value }]
        if {![dict exists $strip_names $strip]} { dict set strip_names $strip [$inst getName]_$edge }
        # the clamp goes with its pin, or the read rows' second load pulls it to the end of the channel
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [string match *u_clamp* [[$load getInst] getName]]} {
                    dict lappend owners [$load getInst] $strip
                }
            }
        }
        # the buffers and inverters between a register and a lane input go with the register, or the placer
        # pushes them out of the crowded strip and both of their wires run along the channel
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                dict lappend owners [$driver getInst] $strip
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
        }
        set registers [net_registers $net [$iterm isOutputSignal]]
        if {[$iterm isOutputSignal] && [llength $registers] != 1} continue
        foreach register $registers {
            dict lappend owners $register $strip
        }
        if {[$iterm isOutputSignal] && $edge eq "south"} {
            dict lappend row_registers [format %.3f $left] {*}$registers
        }
    }
}
set strips {}
dict for {register boxes} $owners {
    if {[llength [lsort -unique $boxes]] == 1} { dict lappend strips [lindex $boxes 0] $register }
}
dict for {box registers} $strips {
    fence $block [dict get $strip_names $box] $box [lsort -unique $registers]
}

# the registers one stage behind the read rows (the read FIFOs) in the south band below their lane column
# left free, the placer puts the northern lanes' FIFOs beside the mouths of the channel between the lane
# rows, and their rows then leave that channel along its length, for which it has too few horizontal tracks
dict for {column registers} $row_registers {
    set fifo {}
    foreach register [lsort -unique $registers] {
        foreach next [net_registers [[$register findITerm QN] getNet] 1] {
            if {[$next getGroup] eq "NULL"} { lappend fifo $next }
        }
    }
    set box [list $column [expr {$core_bottom + 2.0}] [expr {$column + $lane_width}] [expr {$array_bottom - $depth_up}]]
    fence $block read_rows_[expr {$column < $array_left + $lane_width ? "west" : "east"}] $box [lsort -unique $fifo]
}

# the crossing of the two channels carries the traffic of all four lane corners, so it holds no cells
# and leaves its tracks to the wires (CROSSING_REACH widens it along the row channel); a soft blockage
# there still took repair buffers, which overflowed it
set crossing [odb::dbBlockage_create $block [dbu [expr {$array_left + $lane_width - $env(CROSSING_REACH)}]] \
    [dbu [expr {$array_bottom + $lane_height}]] [dbu [expr {$array_left + $column_step + $env(CROSSING_REACH)}]] \
    [dbu [expr {$array_bottom + $row_step}]]]

# rows end a halo away from every macro, which keeps cells off the SRAM and lane pins
tapcell -distance $env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $env(MACRO_ROWS_HALO_X) -halo_width_y $env(MACRO_ROWS_HALO_Y)

# the crossing needs no taps, since no cell is placed there
set crossing_box [$crossing getBBox]
foreach inst [$block getInsts] {
    if {![string match TAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$crossing_box xMin] && [$box xMax] <= [$crossing_box xMax] && \
        [$box yMin] >= [$crossing_box yMin] && [$box yMax] <= [$crossing_box yMax]} {
        odb::dbInst_destroy $inst
    }
}

source flow/top/pdn.tcl

# pins of a released outline stay where the chip's LEF has them, from a table written from that release's
# final DEF; a new outline gets its pins by interface
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
if {$env(PIN_TABLE) ne ""} {
    source $env(PIN_TABLE)
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
            error "port [$port getName] has no place in $env(PIN_TABLE)"
        }
    }
} else {
    # pins by interface
    set west_column [format %.3f-%.3f [expr {$array_left}] [expr {$array_left + $lane_width}]]
    set east_column [format %.3f-%.3f [expr {$array_left + $column_step}] [expr {$array_left + $array_width}]]
    set north_span [format %.3f-%.3f [expr {$array_bottom + $array_height + 2}] [expr {$core_top - 2}]]
    set table_top [um [[[lindex $tile_table 0] getBBox] yMax]]
    set memory_span [format %.3f-%.3f $staging_low $table_top]
    set low_span [format %.3f-%.3f [expr {$core_bottom + 5}] [expr {$staging_low - 5}]]
    proc bits {name from to} {
        set names {}
        for {set index $from} {$index <= $to} {incr index} { lappend names "$name\[$index\]" }
        return $names
    }

    set_io_pin_constraint -pin_names [concat prod_valid prod_last prod_ready [bits prod_tile 0 7] [bits prod_data 0 255]] -region top:$west_column
    set_io_pin_constraint -pin_names [bits prod_data 256 511] -region top:$east_column
    set_io_pin_constraint -pin_names [concat cons_req_valid cons_req_ready cons_ready cons_valid cons_last cons_err \
        [bits cons_req_tile 0 7] [bits cons_tile 0 7] [bits cons_data 0 255]] -region bottom:$west_column
    set_io_pin_constraint -pin_names [bits cons_data 256 511] -region bottom:$east_column
    set_io_pin_constraint -pin_names [concat nbr_in_valid [bits nbr_in_data 0 511]] -region left:$north_span
    set_io_pin_constraint -pin_names [concat nbr_out_valid [bits nbr_out_data 0 511]] -region right:$north_span
    set_io_pin_constraint -pin_names [get_ports axi_*] -region left:$memory_span
    set_io_pin_constraint -pin_names [concat rst_n lane_rst_n lane_iso_en test_mode scan_en \
        [bits scan_in 0 19] [bits scan_out 0 19]] -region left:$low_span
    # the clock enters at the middle of the west edge, which keeps the tree's trunks short
    set middle_span [format %.3f-%.3f [expr {$middle - 3}] [expr {$middle + 3}]]
    set_io_pin_constraint -pin_names clk -region left:$middle_span
    set_io_pin_constraint -pin_names [get_ports ring_*] -region right:$memory_span
    place_pins -hor_layers $env(PIN_LAYERS_HORIZONTAL) -ver_layers $env(PIN_LAYERS_VERTICAL) \
        -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

foreach group [$block getGroups] {
    if {[llength [$group getInsts]] == 0} { error "fence [$group getName] lost its registers" }
}

write_db $top/floorplan.odb
write_def $top/floorplan.def
