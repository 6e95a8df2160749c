include = ["signoff/asq_top.limits.toml", "signoff/asq_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# power recovery of release 1.4: the standard cells alone at least 5% below release 1.3's 82.7 mW,
# so power_mw at most 206.88 less 4.1 mW
[[goal]]
figure = "power_mw"
max = 202.7

[[mode]]
name = "func"
sdc = ["constraints/asq_top_func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/asq_top_lanes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asq_top_shift.sdc"]

[[macro]]
name = "asq_lane"
lef = "build/lane/asq_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/asq_lane_slow.lib", typical = "build/lane/asq_lane_typical.lib", fast = "build/lane/asq_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan ports enter on the west edge with the AXI and control pins, so they get the AXI budget outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout"


# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.release_q"]
modes = ["func", "lanes_off"]
stages = 2
reason = "rst_n is asserted asynchronously and released into clk through the two stages of the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_reset_sync.meta", "u_ring_node.u_reset_sync.release_q"]
modes = ["func", "lanes_off"]
stages = 2
reason = "ring_rst_n is asserted asynchronously and released into ring_clk through the two stages of the ring side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_rst_sync.meta"]
stages = 2
reason = "lane_rst_n is brought into clk by a two-flop synchronizer on both edges, and test_mode does not bypass it"

# lane isolation
[[crossing]]
scheme = "synchroniser"
from = ["lane_iso_en"]
to = ["u_iso_sync.meta"]
stages = 2
reason = "every clocked use of lane_iso_en goes through the two-flop isolation synchronizer"

# register access between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req"]
to = ["u_config_regs.u_req_sync.meta"]
stages = 2
reason = "the four-phase access request enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.access_ack"]
to = ["u_ring_node.u_ack_sync.meta"]
stages = 2
reason = "the four-phase acknowledge returns to ring_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata"]
to = ["u_config_regs.command_write", "u_config_regs.command_addr", "u_config_regs.command_wdata"]
reason = "the ring side holds the command while the request is up, and the core side loads it once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.read_value"]
to = ["u_ring_node.send_data"]
reason = "the core side holds the read value while the acknowledge is up, and the ring side loads it once on the synchronized acknowledge"

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lane chains take scan_in only while scan_en is 1, and this mode holds scan_en at 0, so the false setup path on these ports carries no data"

# test mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives rst from the pin as a synchronous reset on the shift clock"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the ring side's reset synchronizer, so the tester drives the ring reset from the pin as a synchronous reset on the shift clock"

[[crossing]]
scheme = "static"
from = ["lane_iso_en"]
to = ["g_lane_out*", "u_read_assembly.*", "u_consumer_port.*", "u_tile_manager.u_queue.deliver_step"]
modes = ["shift"]
reason = "the lane chains leave through the clamps, so scan test holds lane_iso_en at 0 and the clamps pass every lane output"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "ring_node_id is a strap that is held constant while ring_clk runs"

# fixed AXI fields
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst", "axi_arid", "axi_awid", "axi_wstrb"]
reason = "every burst is INCR of 32-byte beats, at most 16 long, with ID 0, starting on a 512-byte boundary of the tile's spill region, and writes whole beats, so these address, length, size, burst, ID and strobe bits never change"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "OKAY and EXOKAY both count as success, so only bit 1 of a response is read, and the master counts the beats of each read burst itself"
