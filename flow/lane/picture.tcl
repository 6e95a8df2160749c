foreach lef $env(LANE_LEFS) { read_lef $lef }
read_def $env(LANE_DIR)/placed.def

# cells and macros alone, without the grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} { lappend options -display_option [list Layers/$layer false] }
save_image -width 600 {*}$options $env(LANE_DIR)/placed.png
