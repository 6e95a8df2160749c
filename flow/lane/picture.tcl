foreach lef $env(LANE_LEFS) { read_lef $lef }
set stage $env(PICTURE_STAGE)
read_def $env(LANE_DIR)/$stage.def

# the placement shows cells and macros alone, the final layout its wires too
set options {}
if {$stage eq "placed"} {
    foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} { lappend options -display_option [list Layers/$layer false] }
}
save_image -width 1000 {*}$options $env(LANE_DIR)/$stage.png
