set lane $env(LANE_DIR)
set platform $env(PLATFORM_DIR)

# views, setup at the slow corner and hold at the fast one
define_corners slow fast
foreach library $env(LANE_LIBS_SLOW) { read_liberty -corner slow $library }
foreach library $env(LANE_LIBS_FAST) { read_liberty -corner fast $library }
foreach lef $env(LANE_LEFS) { read_lef $lef }

# cells that repair and the tree may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# scan_en stays free in the layout, so that repair sees the shift paths and the enable's own tree,
# and sign-off then holds it in each mode
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}
