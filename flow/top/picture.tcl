foreach lef $env(TOP_LEFS) { read_lef $lef }
set stage $env(PICTURE_STAGE)
read_def $env(TOP_DIR)/$stage.def

# macros and cells without the supply mesh, the placement with its density and the final layout with its wires
set options {}
if {$stage eq "placed"} { lappend options -display_option {{Heat Maps/Placement Density} true} }
set width 900
set name $stage
if {[info exists env(PICTURE_WIDTH)]} {
    set width $env(PICTURE_WIDTH)
    set name ${stage}_$width
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    {*}$options $env(TOP_DIR)/$name.png
