# Tool command lines of the top level. Synthesis and layout go through the recipes of tools/tools.mk.

.PHONY: top-equiv

# the router's finishing pass, sourced by the top's routing step
export ROUTE_FINISH_HOOK := tools/route_finish.tcl
# the router's repair on extracted parasitics, sourced by the top's last layout step
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# equivalence of the top's placed netlist with its RTL, the lanes and SRAMs compared at their pins
# two clocks, so glitches and crossings are left to sign-off; scan and test held off, scan outputs removed
TOP_EQUIV := $(BUILD)/top/equiv
TOP_EQUIV_LIBS = $(TYPICAL_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))

top-equiv: $(TOP_PLACED_DEF)
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/inputs
	$(PIN_CPUS) gatesyn ref --top asq_top --blackbox asq_lane $(foreach lib,$(TOP_EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(TOP_EQUIV)/inputs/reference.v $(TOP_RTL) > $(TOP_EQUIV)/reference.log 2>&1 \
	  || { tail -30 $(TOP_EQUIV)/reference.log; exit 1; }
	cp $(TOP)/placed_functional.v $(TOP_EQUIV)/inputs/netlist.v
	cp -r $(TOP)/synth/hints $(TOP_EQUIV)/inputs/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'asq_top'" \
	  "verilog_design2_top: 'asq_top'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(TOP_EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['inputs/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  > $(TOP_EQUIV)/job.yaml
	cd $$(realpath $(TOP_EQUIV)) && $(PIN_CPUS) eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
