set lane $env(LANE_DIR)
set platform $env(PLATFORM_DIR)

# views, setup at the slow corner and hold at the fast one
define_corners slow fast
foreach library $env(LANE_LIBS_SLOW) { read_liberty -corner slow $library }
foreach library $env(LANE_LIBS_FAST) { read_liberty -corner fast $library }
foreach lef $env(LANE_LEFS) { read_lef $lef }

# cells that repair and the tree may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
