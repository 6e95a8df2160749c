export DESIGN_NAME = asq_top
export PLATFORM = asap7

# sources
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_MACROS = fakeram_256x64 fakeram7_64x256
export TOP_SDC_FILE = constraints/asq_top_func.sdc

# hardened lane views
LANE_LEF = $(BUILD)/lane/asq_lane.lef
LANE_LIB_SLOW = $(BUILD)/lane/asq_lane_slow.lib
LANE_LIB_FAST = $(BUILD)/lane/asq_lane_fast.lib

# synthesis
export SYNTH_LEAK_PRICE = 0.04
# registers loaded straight from the consumer and AXI write handshakes keep enables, no clock gates, and
# so do the lanes' read command registers, whose gates sat high in the tree among the four lanes and left
# the head decision's long enable wire 240 ps less than a register's cycle
TOP_UNGATED = u_consumer_port.* u_axi_master.u_w_fifo.* u_tile_manager.rd_cmd_*

# floorplan
export CORE_UTILIZATION = 52
# 407.484 by 407.700 um, which gives 52% with 6,490 um2 of cells and 79,838 um2 of macros
export CORE_SITES = 7546
export CORE_ROWS = 1510
export CORE_MARGIN = 2.16
# pins of release 1.2, the chip's copy of the LEF (make pin-tables)
export PIN_TABLE = flow/top/pins.tcl
export LANE_CHANNEL = 10.8
export WEST_BAND = 70.2
export NEIGHBOR_STRIP = 20.25
export NEIGHBOR_STAGE_WIDTH = 16.2
export LANE_INTERFACE_DEPTH = 10.8
export MACRO_HALO = 2.0
export CROSSING_REACH = 0.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAP_DISTANCE = 25

# power grid
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0
export BUMP_FEED_SPREAD = 4.0
export MESH_STRAPS_M8 = 4
export MESH_STRAPS_M9 = 5
export MESH_STRAP_WIDTH = 2.0
export MESH_STRAP_PITCH = 3.0
export MESH_OFFSET = 3.0
export MESH_GAP = 1.0
export CHANNEL_GROUND_OFFSET = 4.0
export CHANNEL_GROUND_WIDTH = 1.0
export STUB_PITCH = 6.25
# the lanes draw four times the top's current through these stubs
export LANE_STUB_PITCH = 3.125
export STUB_WIDTH = 0.6

# placement
export PLACE_DENSITY = 0.62
export PNR_SEED = 3
export SPARE_PITCH = 35
# nets with more pins than this are left to repair even where they cross a lane
export CROSSING_NET_PINS = 12
# a register's output that crosses a lane first gets this buffer beside the register
export CROSSING_DRIVER = BUFx12f_ASAP7_75t_R

# setup repair at placement, in ps
export SETUP_MARGIN = 10

# clock tree
export CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export LANE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# the lane clock gates in LVT as well, so that the whole way to a lane's registers scales with the corner as
# the top's tree does
export LANE_CLOCK_GATE = ICGx1_ASAP7_75t_L
export TREE_CLOCK_GATE = ICGx2_ASAP7_75t_L
# insertion delay of the lane behind its clock pin at SS, in ps, with the late derate: the routed lane's mean
# register arrival, 259.2 ps, times 1.05
export LANE_CLOCK_INSERTION = 272
# the most by which a lane's registers may come from the mean of the top's, in ps, on placement estimates
export LANE_CLOCK_TOLERANCE = 30
# buffers ahead of the top's register tree: with one a lane came 39.5 ps after the top's mean at best,
# and with three the top's insertion at SS was 456.7 ps
export TOP_TREE_DELAY = 2
export CLOCK_MAX_SLEW = 70
export CLOCK_MAX_SKEW = 30
export CLOCK_BUFFER_DISTANCE = 150
export CLOCK_NDR = half
export RING_WIRE_REACH = 100
# a clock gate whose registers feed all four lanes, copied for each lane
export PER_LANE_CLOCK_GATES = u_write_dist.u_lane_gate.u_icg
# the most that the registers of one clock gate may span, half the perimeter of their box, in um; the
# builder balances every branch against the deepest gated one, and at 160 um the lane register gates'
# rows of 135 um took 140 ps below their gates
export GATE_SPAN = 100
export MIN_CLOCK_LAYER = M4

# hold repair after the tree, at both corners, in ps
export HOLD_MARGIN = 10
# on the global routes only the ends that miss are repaired, because padding the rest took thousands of cells
export ROUTE_HOLD_MARGIN = -1
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export ROUTING_ADJUSTMENT = 0.0
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
