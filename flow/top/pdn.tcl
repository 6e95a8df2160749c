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
# each lane; VSS straps run unbroken over the die, and power straps carry VDD_LANE over the lane array
# (lanes and channels, so the four lanes share one piece of metal) and VDD elsewhere, a gap short of it
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set array [odb::Rect]
$array mergeInit
foreach inst $lanes {
    set box [$inst getBBox]
    $array merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set mesh_pitch [dbu $env(MESH_PITCH)]
set half_width [dbu [expr {$env(MESH_WIDTH) / 2.0}]]
set mesh_gap [dbu $env(MESH_GAP)]
set mesh_offset [dbu $env(MESH_OFFSET)]
foreach net {VDD VSS VDD_LANE} { set mesh($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }

proc mesh_strap {layer net vertical position low high} {
    global mesh half_width
    if {$high <= $low} return
    if {$vertical} {
        odb::dbSBox_create $mesh($net) $layer [expr {$position - $half_width}] $low [expr {$position + $half_width}] $high STRIPE
    } else {
        odb::dbSBox_create $mesh($net) $layer $low [expr {$position - $half_width}] $high [expr {$position + $half_width}] STRIPE
    }
}

foreach {name vertical} {M8 0 M9 1} {
    set layer [$tech findLayer $name]
    if {$vertical} {
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] first last low high
        lassign [list [$array xMin] [$array xMax] [$array yMin] [$array yMax]] inside_first inside_last inside_low inside_high
    } else {
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] first last low high
        lassign [list [$array yMin] [$array yMax] [$array xMin] [$array xMax]] inside_first inside_last inside_low inside_high
    }
    for {set position [expr {$first + $mesh_offset}]} {$position + $half_width <= $last} {incr position $mesh_pitch} {
        mesh_strap $layer VSS $vertical $position $low $high
        set power [expr {$position + $mesh_pitch / 2}]
        if {$power + $half_width > $last} continue
        if {$power - $half_width > $inside_first && $power + $half_width < $inside_last} {
            mesh_strap $layer VDD $vertical $power $low [expr {$inside_low - $mesh_gap}]
            mesh_strap $layer VDD_LANE $vertical $power $inside_low $inside_high
            mesh_strap $layer VDD $vertical $power [expr {$inside_high + $mesh_gap}] $high
        } elseif {$power + $half_width + $mesh_gap <= $inside_first || $power - $half_width - $mesh_gap >= $inside_last} {
            mesh_strap $layer VDD $vertical $power $low $high
        }
    }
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
add_pdn_stripe -grid lane -layer M7 -width $env(STUB_WIDTH) -pitch $env(STUB_PITCH) -offset $env(MESH_OFFSET) -nets {VDD_LANE VSS}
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
