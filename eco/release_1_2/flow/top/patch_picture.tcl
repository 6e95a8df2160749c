foreach lef $env(TOP_LEFS) { read_lef $lef }
read_def $env(METAL_DIR)/final.def
set block [ord::get_db_block]
set names [open $env(METAL_DIR)/patch_nets.txt]
set patch_nets [split [string trim [read $names]] \n]
close $names

# the change's nets over the cells, in a window round their pins; the session's copy of every other wire is
# dropped so that the patch can be seen
set x0 {}
foreach name $patch_nets {
    if {[string match spare_*_low_* $name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
foreach net [$block getNets] {
    if {[lsearch -exact $patch_nets [$net getName]] >= 0 || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
set units [$block getDbUnitsPerMicron]
set margin 4.0
set area [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
    [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]
puts "patch window $area um"
save_image -width 900 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    {*}[concat {*}[lmap layer {V0 M1} {
        list -display_option [list Layers/$layer false] }]] \
    $env(METAL_DIR)/patch.png
