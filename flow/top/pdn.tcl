# supplies
# the lanes' own VDD pins are on the switched rail, every other cell on the always-on one
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "asq_lane"} continue
    lappend lanes $inst
    set pattern ^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]$
    add_global_connection -net VDD_LANE -inst_pattern $pattern -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_LANE

# M8 and M9 mesh
# drawn directly, because pdngen cuts every net of a layer around a macro grid and would split VSS at
# each lane; the mesh is laid out from the crossing of the lane channels, so that the always-on rail
# reaches the cells in both channels from above
# both layers alternate power and VSS bundles of the kit's widest M8 and M9 straps (2 um); M8 has a
# power bundle every half bump pitch, and M9 one every two thirds of it, so that bump columns one pitch
# apart land on power and VSS bundles in turn
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set array [odb::Rect]
$array mergeInit
foreach inst $lanes {
    set box [$inst getBBox]
    $array merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_channel [list [$array xMax] [$array xMin]]
set row_channel [list [$array yMax] [$array yMin]]
foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box xMin] > [$array xMin]} { lset column_channel 1 [expr {max([lindex $column_channel 1], [$box xMin])}] }
    if {[$box xMax] < [$array xMax]} { lset column_channel 0 [expr {min([lindex $column_channel 0], [$box xMax])}] }
    if {[$box yMin] > [$array yMin]} { lset row_channel 1 [expr {max([lindex $row_channel 1], [$box yMin])}] }
    if {[$box yMax] < [$array yMax]} { lset row_channel 0 [expr {min([lindex $row_channel 0], [$box yMax])}] }
}
set crossing_x [expr {([lindex $column_channel 0] + [lindex $column_channel 1]) / 2}]
set crossing_y [expr {([lindex $row_channel 0] + [lindex $row_channel 1]) / 2}]
set bump_pitch [dbu $env(BUMP_PITCH)]
set step8 [expr {$bump_pitch / 2.0}]
set step9 [expr {$bump_pitch * 2 / 3.0}]
set mesh_gap [dbu $env(MESH_GAP)]
set strap_width [dbu $env(MESH_STRAP_WIDTH)]
set strap_pitch [dbu $env(MESH_STRAP_PITCH)]
foreach net {VDD VSS VDD_LANE} { set mesh($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }

proc mesh_strap {layer net vertical position width low high} {
    global mesh
    if {$high <= $low} return
    set half [expr {$width / 2}]
    if {$vertical} {
        odb::dbSBox_create $mesh($net) $layer [expr {$position - $half}] $low [expr {$position + $half}] $high STRIPE
    } else {
        odb::dbSBox_create $mesh($net) $layer $low [expr {$position - $half}] $high [expr {$position + $half}] STRIPE
    }
}

# offsets of the straps of a bundle from its middle
proc bundle {count} {
    global strap_pitch
    return [lmap index [lsearch -all [lrepeat $count x] x] { expr {($index - ($count - 1) / 2.0) * $strap_pitch} }]
}

# a power bundle is VDD_LANE where it crosses the lane array and VDD elsewhere, and VDD along the
# channel that it runs in
# every other bundle across the array leaves VDD_LANE in the channel that it crosses and carries a
# short piece of VDD there instead, a bump's landing (M9) or a feed to the stubs (M8); the bundles
# between keep VDD_LANE in one piece over the four lanes
proc power_bundle {layer vertical middle count index core array channel across along} {
    global mesh_gap strap_width
    lassign $core core_low core_high
    lassign $array array_low array_high
    lassign $channel channel_low channel_high
    lassign $across across_low across_high
    lassign $along along_low along_high
    foreach offset [bundle $count] {
        set position [expr {round($middle + $offset)}]
        set half [expr {$strap_width / 2}]
        set outside [expr {$position + $half <= $across_low || $position - $half >= $across_high}]
        set inside [expr {$middle > $along_low && $middle < $along_high}]
        if {$outside || $inside} {
            mesh_strap $layer VDD $vertical $position $strap_width $core_low $core_high
            continue
        }
        mesh_strap $layer VDD $vertical $position $strap_width $core_low [expr {$array_low - $mesh_gap}]
        if {$index % 2 == 0} {
            mesh_strap $layer VDD_LANE $vertical $position $strap_width $array_low $channel_low
            mesh_strap $layer VDD $vertical $position $strap_width [expr {$channel_low + $mesh_gap}] [expr {$channel_high - $mesh_gap}]
            mesh_strap $layer VDD_LANE $vertical $position $strap_width $channel_high $array_high
        } else {
            mesh_strap $layer VDD_LANE $vertical $position $strap_width $array_low $array_high
        }
        mesh_strap $layer VDD $vertical $position $strap_width [expr {$array_high + $mesh_gap}] $core_high
    }
}

proc ground_bundle {layer vertical middle count low high} {
    global strap_width
    foreach offset [bundle $count] {
        mesh_strap $layer VSS $vertical [expr {round($middle + $offset)}] $strap_width $low $high
    }
}

# the row channel is too low for a whole bundle and its VSS: two VDD straps in its middle and one
# narrower VSS strap on either side, since the stubs there are too short to meet the VSS straps over
# the lanes
set layer9 [$tech findLayer M9]
set layer8 [$tech findLayer M8]
set count9 $env(MESH_STRAPS_M9)
set x_core [list [$core xMin] [$core xMax]]
set y_core [list [$core yMin] [$core yMax]]
set x_array [list [$array xMin] [$array xMax]]
set y_array [list [$array yMin] [$array yMax]]
foreach {layer vertical step count crossing low high cross_core along_core cross_array along_array crossed along} [list \
        $layer9 1 $step9 $count9 $crossing_x [$core xMin] [$core xMax] $y_core $x_core $y_array $x_array $row_channel $column_channel \
        $layer8 0 $step8 $env(MESH_STRAPS_M8) $crossing_y [$core yMin] [$core yMax] $x_core $y_core $x_array $y_array $column_channel $row_channel] {
    set span [expr {($count - 1) * $strap_pitch + $strap_width}]
    set first [expr {-int(($crossing - $low) / $step) - 1}]
    set last [expr {int(($high - $crossing) / $step) + 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set power [expr {$crossing + $index * $step}]
        set ground [expr {$power + $step / 2}]
        set straps [expr {($index == 0 && !$vertical) ? 2 : $count}]
        if {$power - $span / 2 >= $low && $power + $span / 2 <= $high} {
            power_bundle $layer $vertical $power $straps $index $cross_core $cross_array $crossed $along_array $along
        }
        if {$ground - $span / 2 >= $low && $ground + $span / 2 <= $high} {
            ground_bundle $layer $vertical $ground $count {*}$cross_core
        }
    }
}
set side [dbu $env(CHANNEL_GROUND_OFFSET)]
set side_width [dbu $env(CHANNEL_GROUND_WIDTH)]
foreach position [list [expr {$crossing_y - $side}] [expr {$crossing_y + $side}]] {
    mesh_strap $layer8 VSS 0 $position $side_width {*}$x_array
}

# bumps
# one array on the bump pitch, laid out from the crossing; its columns fall on power and VSS bundles in
# turn, with a power column in the column channel, and its rows start half a pitch north of the crossing,
# so that no bump lands in the row channel
# each bump is a pad of BUMP_PAD um on the straps of one M9 bundle, fed on each strap at the pad's middle
# and at BUMP_FEED_SPREAD either side; a bump feeds the rail of the bundle under it, and a pad must lie
# on the die; the list goes to sign-off as the rails' sources
proc strap_net {x y} {
    foreach net {VDD VDD_LANE VSS} {
        foreach box [$::mesh($net) getWires] {
            if {[$box getTechLayer] eq $::layer9 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $net
            }
        }
    }
    return ""
}
set pad [dbu [expr {$env(BUMP_PAD) / 2.0}]]
set feed [dbu $env(BUMP_FEED_SPREAD)]
foreach net {VDD VDD_LANE VSS} {
    set sources($net) {}
    set bump_count($net) 0
}
set origin_x $crossing_x
set origin_y [expr {$crossing_y + $bump_pitch / 2.0}]
set first_x [expr {-int(($origin_x - [$die xMin]) / $bump_pitch) - 1}]
set first_y [expr {-int(($origin_y - [$die yMin]) / $bump_pitch) - 1}]
for {set column $first_x} {$origin_x + $column * $bump_pitch <= [$die xMax]} {incr column} {
    set x [expr {round($origin_x + $column * $bump_pitch)}]
    if {$x - $pad < [$die xMin] || $x + $pad > [$die xMax]} continue
    for {set row $first_y} {$origin_y + $row * $bump_pitch <= [$die yMax]} {incr row} {
        set y [expr {round($origin_y + $row * $bump_pitch)}]
        if {$y - $pad < [$die yMin] || $y + $pad > [$die yMax]} continue
        set net [strap_net $x $y]
        if {$net eq ""} {
            error [format "bump at %.3f %.3f um lands on no strap" [um $x] [um $y]]
        }
        incr bump_count($net)
        foreach offset [bundle $count9] {
            set strap [expr {round($x + $offset)}]
            foreach point [list [expr {$y - $feed}] $y [expr {$y + $feed}]] {
                if {[strap_net $strap $point] eq $net} {
                    lappend sources($net) [format {["M9", %.3f, %.3f]} [um $strap] [um $point]]
                }
            }
        }
    }
}
set bumps [open $top/bumps.toml w]
puts $bumps "# bumps of the top, one a feed point list per rail, written by the top's floorplan stage"
puts $bumps "# (flow/top/pdn.tcl); the layout checks this copy against the floorplan's own"
puts $bumps {[power]}
foreach net {VDD VDD_LANE VSS} {
    puts $bumps "sources.$net = \["
    foreach source $sources($net) { puts $bumps "    $source," }
    puts $bumps "\]"
}
close $bumps
foreach net {VDD VDD_LANE VSS} {
    puts [format "%s: %d bumps, %d feed points" $net $bump_count($net) [llength $sources($net)]]
}

# always-on grid: rails on M1 and M2, straps on M5 and M6 as in the lane, M7 up to the mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $env(STUB_WIDTH) -pitch $env(STUB_PITCH) -offset $env(MESH_OFFSET) -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# lanes: M7 from their M6 pins up to the mesh
define_pdn_grid -name lane -voltage_domains CORE -macro -cells asq_lane -halo {0 0 0 0}
add_pdn_stripe -grid lane -layer M7 -width $env(STUB_WIDTH) -pitch $env(LANE_STUB_PITCH) -offset $env(MESH_OFFSET) -nets {VDD_LANE VSS}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# SRAM supply stripes on M4 meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply ports on the M9 straps, where the bumps land
set top_layer [$tech findLayer M9]
foreach {net kind} {VDD POWER VSS GROUND VDD_LANE POWER} {
    set supply [$block findNet $net]
    set port [odb::dbBTerm_create $supply $net]
    $port setIoType INOUT
    $port setSigType $kind
    set pin [odb::dbBPin_create $port]
    $pin setPlacementStatus FIRM
    foreach box [$mesh($net) getWires] {
        if {[$box getTechLayer] eq $top_layer} {
            odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# every supply pin on its net, every net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS VDD_LANE} { check_power_grid -net $net -floorplanning }
