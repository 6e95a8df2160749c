# Tool command lines of the top level. Synthesis and layout go through the recipes of tools/tools.mk.

.PHONY: top-equiv

# the router's finishing pass, sourced by the top's routing step
export ROUTE_FINISH_HOOK := tools/route_finish.tcl
# the router's repair on extracted parasitics, sourced by the top's last layout step
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# equivalence of the top's placed netlist with its RTL, the lanes and SRAMs compared at their pins
# the rule is read before flow/top.mk names the placed DEF, so the path is spelled out
TOP_EQUIV := $(BUILD)/top/equiv
TOP_EQUIV_NETLIST = $(TOP)/placed_functional.v
top-equiv: SYNTH_TOP = asq_top
top-equiv: SYNTH_RTL = $(TOP_RTL)
top-equiv: EQUIV_LIBS = $(TYPICAL_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))
top-equiv: EQUIV_BLACKBOXES = asq_lane
# two clocks, so glitches and crossings are left to sign-off
top-equiv: EQUIV_CLOCKS = clk ring_clk
top-equiv: EQUIV_CONSTANTS = test_mode: 0
# The tile table and staging buffers have gated clocks as the lane's SRAMs do, but the top is proved with
# golden_x free and without a reset, which claim more than the lane's settings. Take those only if this
# search ends without a verdict.
# The proof takes under half a minute. A netlist with one NOR2 made an OR2 got no verdict and ended as no
# answer (exit 2), so the budget is cut to let a faulty netlist fail within 10 minutes.
top-equiv: EQUIV_BUDGET = 600
top-equiv: $(BUILD)/top/placed.def
	$(call prove_equivalent,$(TOP_EQUIV),$(TOP_EQUIV_NETLIST),$(TOP)/synth/hints)
