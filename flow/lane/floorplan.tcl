source flow/lane/read.tcl
source flow/lane/scan.tcl
read_verilog $lane/synth.v
link_design $env(DESIGN_NAME)
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }

# constraints must reach every endpoint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string match *unconstrained* $unconstrained]} {
    puts $unconstrained
    error "unconstrained endpoints after reading $env(SDC_FILE)"
}

# core from cell and macro area at the starting utilization
set row_height 0.270
set site_width 0.054
set cell_area 0.0
set banks {}
set bitmaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getName] {
        fakeram_256x128 { lappend banks $inst }
        fakeram_256x64 { lappend bitmaps $inst }
    }
}
if {[llength $banks] != 4 || [llength $bitmaps] != 1} {
    error "expected four value banks and one bitmap memory, found [llength $banks] and [llength $bitmaps]"
}
set core_width [expr {$env(CORE_SITES) * $site_width}]
set core_height [expr {$env(CORE_ROWS) * $row_height}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {abs($utilization - $env(CORE_UTILIZATION)) > 0.5} {
    error [format "starting utilization %.2f%% is off the target of %s%%, so the outline must be derived again" \
        $utilization $env(CORE_UTILIZATION)]
}
set margin $env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# value banks as two mirrored pairs against the east edge, each pair around a logic channel
# a bank has every pin on its west edge, so the west bank of a pair is mirrored to face the channel
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set halo $env(MACRO_HALO)
set channel $env(BANK_CHANNEL)
set core_right [expr {$margin + $core_width}]
set bank_bottom [expr {$margin + round(($core_height - $bank_height) / 2.0 / $row_height) * $row_height}]
proc snap {x} { return [expr {round($x / $::site_width) * $::site_width}] }

set banks [lmap entry [lsort -dictionary -index 0 [lmap inst $banks { list [$inst getName] $inst }]] { lindex $entry 1 }]
set x [expr {$core_right}]
set placement {}
foreach {west_bank east_bank} $banks {
    set x [snap [expr {$x - $bank_width}]]
    lappend placement $east_bank $x R0
    set x [snap [expr {$x - $channel - $bank_width}]]
    lappend placement $west_bank $x MY
    set x [expr {$x - 2 * $halo}]
}
foreach {inst left orientation} $placement {
    place_macro -macro_name [$inst getName] -location [list $left $bank_bottom] -orientation $orientation
}

# bitmap memory beside the banks, pins facing the west logic
set bitmap [lindex $bitmaps 0]
set bitmap_width [um [[$bitmap getMaster] getWidth]]
set bitmap_height [um [[$bitmap getMaster] getHeight]]
set bitmap_left [snap [expr {$x - $bitmap_width}]]
set bitmap_bottom [expr {$bank_bottom + round(($bank_height - $bitmap_height) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [$bitmap getName] -location [list $bitmap_left $bitmap_bottom] -orientation R0

foreach inst [concat $banks $bitmaps] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# macros must lie inside the core, apart, and on the manufacturing grid
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros [concat $banks $bitmaps]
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

# rows end a halo away from every macro, which keeps cells off the SRAM pins
tapcell -distance $env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $env(MACRO_ROWS_HALO_X) -halo_width_y $env(MACRO_ROWS_HALO_Y)

# scan flops in place of plain ones before the cells move
swap_scan_flops $block

source flow/lane/pdn.tcl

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
    set die_box [$block getDieArea]
    set die_top [um [$die_box yMax]]
    set chain_count $env(SCAN_CHAINS)
    set band [expr {$die_top / $chain_count}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set low [format %.3f [expr {$chain * $band + 2}]]
        set high [format %.3f [expr {($chain + 1) * $band - 2}]]
        set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region left:$low-$high
    }
    set_io_pin_constraint -pin_names {clk rst scan_en} -region left:[expr {$die_top / 2 - 6}]-[expr {$die_top / 2 + 6}]
    set_io_pin_constraint -pin_names [concat xfer_cmd_valid xfer_cmd_fill xfer_cmd_slot* xfer_cmd_words* xfer_cmd_bitmaps* \
        xfer_done sp_valid sp_data* sp_credit fl_valid fl_data* fl_credit] -region left:*
    set_io_pin_constraint -pin_names [concat wr_valid wr_data* wr_slot* wr_row* wr_last wr_credit wr_done_*] -region top:*
    set_io_pin_constraint -pin_names [concat rd_cmd_* rd_row_* rd_credit] -region bottom:*
    place_pins -hor_layers $env(PIN_LAYERS_HORIZONTAL) -ver_layers $env(PIN_LAYERS_VERTICAL) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

    # north and south pins spread evenly over their whole edge, in the order that place_pins chose
    # clustered near the logic, they brought the top's wires into a short stretch of the channel between
    # the lane rows, which overflowed there
    set track_offset 0.012
    set track_pitch 0.048
    set die_right [um [$die_box xMax]]
    foreach edge {top bottom} {
        set pins {}
        foreach port [$block getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    set y_low [um [$box yMin]]
                    set y_high [um [$box yMax]]
                    if {($edge eq "top" && $y_high >= $die_top - 0.001) || ($edge eq "bottom" && $y_low <= 0.001)} {
                        lappend pins [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [$port getName] \
                            [[$box getTechLayer] getName] [expr {[um [$box xMax]] - [um [$box xMin]]}] [expr {$y_high - $y_low}] \
                            [expr {($y_low + $y_high) / 2.0}]]
                    }
                }
            }
        }
        set count [llength $pins]
        set first 2.0
        set step [expr {($die_right - 4.0) / ($count - 1)}]
        set index 0
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin - name layer width height y
            set x [expr {$first + $index * $step}]
            set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
            incr index
        }
        puts [format "%s edge: %d pins %.3f um apart" $edge $count $step]
    }
}

write_db $lane/floorplan.odb
write_def $lane/floorplan.def
