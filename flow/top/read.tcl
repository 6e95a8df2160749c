set top $env(TOP_DIR)
set platform $env(PLATFORM_DIR)

# views, setup at the slow corner and hold at the fast one, the lanes by their own Liberty
define_corners slow fast
foreach library $env(TOP_LIBS_SLOW) { read_liberty -corner slow $library }
foreach library $env(TOP_LIBS_FAST) { read_liberty -corner fast $library }
foreach lef $env(TOP_LEFS) { read_lef $lef }

# cells that repair and the tree may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# scan_en stays free in the layout, so that repair sees the shift paths and the enable's own tree,
# and sign-off then holds it in each mode
# its setup is left to the shift mode, whose clock is ten times slower
proc read_constraints {} {
    read_sdc $::env(TOP_SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
