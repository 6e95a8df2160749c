source flow/lane/read.tcl
source flow/lane/scan.tcl
read_db $lane/floorplan.odb
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven \
    -density $env(PLACE_DENSITY) -random_seed $env(PNR_SEED)

# scan chains by location, then spare cells off the chains, then supplies for both
stitch_scan_chains $block $env(SCAN_CHAINS) 5.0
source flow/spares.tcl
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

write_db $lane/placed.odb
write_def $lane/placed.def
write_verilog -remove_cells {TAPCELL*} $lane/placed.v

source flow/lane/report.tcl

# netlist for the equivalence check, without the scan outputs that the RTL ties low
foreach chain [lsort -integer [lmap bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        set index }]] {
    odb::dbBTerm_destroy [$block findBTerm scan_out\[$chain\]]
}
write_verilog -remove_cells {TAPCELL*} $lane/placed_functional.v
