foreach lef $env(TOP_LEFS) { read_lef $lef }
read_def $env(TOP_DIR)/placed.def

# macros and cells, without the supply mesh
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $env(TOP_DIR)/placed.png
