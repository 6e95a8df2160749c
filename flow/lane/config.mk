export DESIGN_NAME = asq_lane
export PLATFORM = asap7

# sources
LANE_RTL = $(wildcard rtl/asq_lane_pkg.sv) $(filter-out rtl/asq_lane_pkg.sv,$(sort $(wildcard rtl/asq_lane*.sv))) \
	rtl/asq_sram_256x128.sv rtl/asq_sram_256x64.sv rtl/asq_clock_gate.sv
LANE_MACROS = fakeram_256x128 fakeram_256x64
export SDC_FILE = constraints/asq_lane_func.sdc

# synthesis
export SYNTH_LEAK_PRICE = 0.04

# floorplan
export CORE_UTILIZATION = 53
# the outline of the first synthesis, 135.594 by 135.810 um of core, held since RTL freeze so that the
# lane's pins and the top's bumps stay where they are
export CORE_SITES = 2511
export CORE_ROWS = 503
export CORE_MARGIN = 1.08
# pins of release 1.2, the chip's copy of the LEF (make pin-tables)
export PIN_TABLE = flow/lane/pins.tcl
export MACRO_HALO = 2.0
export BANK_CHANNEL = 10.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAP_DISTANCE = 25
export SCAN_CHAINS = 4

# placement
export PLACE_DENSITY = 0.62
export PNR_SEED = 1
export SPARE_PITCH = 30

# clock tree
# LVT, as at the top: the RVT tree shrank from SS to FF by 0.55 against the top's 0.62, so a lane
# balanced at SS launched its outputs 50 to 70 ps early at FF, which cost hold cells on every lane output
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export CLOCK_MAX_SLEW = 50
export CLOCK_MAX_SKEW = 30
export MIN_CLOCK_LAYER = M4

# timing repair, in ps
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# repair on the extracted routes, its hold margin the top's, in rounds of repair, routing and extraction
export ECO_ROUNDS = 3
export ECO_HOLD_MARGIN = 12

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# west pins on M4 alone: the top's M6 tracks meet only every fourth lane row position
export PIN_LAYERS_HORIZONTAL = M4
export PIN_LAYERS_VERTICAL = M5
export ROUTING_ADJUSTMENT = 0.15
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
