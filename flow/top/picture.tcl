foreach lef $env(TOP_LEFS) { read_lef $lef }
set stage $env(PICTURE_STAGE)
read_def $env(TOP_DIR)/$stage.def

# macros and cells without the supply mesh, the placement with its density and the final layout with its wires
set options {}
if {$stage eq "placed"} { lappend options -display_option {{Heat Maps/Placement Density} true} }
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    {*}$options $env(TOP_DIR)/$stage.png
