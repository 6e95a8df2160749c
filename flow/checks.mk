include tools/checks.mk

CHECKS := $(BUILD)/checks
KIT_VERILOG := $(PLATFORM_DIR)/verilog
CELL_MODELS := $(KIT_VERILOG)/stdcell
LANE_SIM_MODELS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v
TOP_SIM_MODELS := $(LANE_SIM_MODELS) tb/models/fakeram7_64x256.sv

# netlists under check; a damaged copy can be given on the command line
LANE_CHECK_NETLIST ?= $(LANE)/final.v
TOP_CHECK_NETLIST ?= $(BUILD)/top/final.v
LANE_SCAN_REPORT ?= $(LANE)/route.log
TOP_SCAN_REPORT ?= $(BUILD)/top/place.log
LANE_CHECK_DIR ?= $(CHECKS)/lane
TOP_CHECK_DIR ?= $(CHECKS)/top

.PHONY: scan-shift-lane scan-shift-top reset-sim-lane reset-sim-top lanes-off-sim lanes-off-rtl lane-pins checks-lane \
	checks-top checks-bad-inputs lane-pins-bad reset-bypass-proof

checks-lane: scan-shift-lane reset-sim-lane
checks-top: scan-shift-top reset-sim-top lanes-off-sim reset-bypass-proof

# The shift mode's false path into the reset synchronizers rests on the bypass: with test_mode at 1 the
# output follows the pin whatever the synchronizer's flops hold. RESET_SYNC_RTL takes a damaged copy.
RESET_SYNC_RTL ?= rtl/asq_reset_sync.sv
RESET_BYPASS_DIR ?= $(CHECKS)/reset_bypass
reset-bypass-proof:
	rm -rf $(RESET_BYPASS_DIR) && mkdir -p $(RESET_BYPASS_DIR)
	if yosys -q -l $(RESET_BYPASS_DIR)/proof.log -p "read_verilog -sv -formal $(RESET_SYNC_RTL) scripts/reset_bypass_proof.sv; \
	  prep -top reset_bypass_proof; flatten; async2sync; select reset_bypass_proof; \
	  sat -prove-asserts -verify -seq 1 -set-init-undef -set-def-inputs" > /dev/null 2>&1; then \
	  echo "reset bypass: PASS"; \
	else \
	  grep -m1 -E 'ERROR|fail' $(RESET_BYPASS_DIR)/proof.log | sed 's/^/FAIL /'; echo "reset bypass: FAIL"; exit 1; \
	fi

# scan shift: $(1) level, $(2) run folder, $(3) netlists, $(4) macro models, $(5) flow reports of the chains
define scan_shift
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --level $(1) $(foreach file,$(3),--netlist $(file)) \
	  $(foreach model,$(4),--model $(model)) --cells $(CELL_MODELS) $(5) \
	  --harness tests/harness/scan_shift_tb.sv --out $(2) | tee $(2)/trace.txt
	$(call check_simulate,$(2))
	python3 scripts/scan_shift.py judge --out $(2) | tee $(2)/verdict.txt; exit $${PIPESTATUS[0]}
endef

scan-shift-lane: $(LANE_CHECK_NETLIST)
	$(call scan_shift,lane,$(LANE_CHECK_DIR)/scan_shift,$(LANE_CHECK_NETLIST),$(LANE_SIM_MODELS),--report $(LANE_SCAN_REPORT))

scan-shift-top: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	$(call scan_shift,top,$(TOP_CHECK_DIR)/scan_shift,$(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST),$(TOP_SIM_MODELS),\
	  --report $(TOP_SCAN_REPORT) --block-report asq_lane=$(LANE_SCAN_REPORT))

# four-state reset: $(1) level, $(2) run folder, $(3) netlists, $(4) macro models
define reset_sim
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/reset_sim.py prepare --level $(1) $(foreach file,$(3),--netlist $(file)) \
	  $(foreach model,$(4),--model $(model)) --cells $(CELL_MODELS) --harness tests/harness/reset_tb.sv --out $(2)
	$(call check_simulate,$(2))
	python3 scripts/reset_sim.py judge --level $(1) --out $(2) | tee $(2)/verdict.txt; exit $${PIPESTATUS[0]}
endef

reset-sim-lane: $(LANE_CHECK_NETLIST)
	$(call reset_sim,lane,$(LANE_CHECK_DIR)/reset_sim,$(LANE_CHECK_NETLIST),$(LANE_SIM_MODELS))

reset-sim-top: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	$(call reset_sim,top,$(TOP_CHECK_DIR)/reset_sim,$(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST),$(TOP_SIM_MODELS))

# lanes off: $(1) run folder, $(2) prepare options that choose the design, $(3) simulator options
# The netlist starts its flops without reset at random values, so that only the lanes are unknown.
# From an all-unknown start, flops without a reset in the tile manager stall the producer port in gates
# long before the lanes go off, which is the reset check's concern and not this one's.
define lanes_off
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/lanes_off_sim.py prepare $(2) $(foreach model,$(TOP_SIM_MODELS),--model $(model)) \
	  --cells $(CELL_MODELS) --harness tests/harness/lanes_off_tb.sv --out $(1)
	$(call check_simulate,$(1),$(3))
	python3 scripts/lanes_off_sim.py judge --out $(1) | tee $(1)/verdict.txt; exit $${PIPESTATUS[0]}
endef

LANES_OFF_START ?= $(CHECK_RANDOM_START)
lanes-off-sim: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	$(call lanes_off,$(TOP_CHECK_DIR)/lanes_off,--netlist $(TOP_CHECK_NETLIST) --netlist $(LANE_CHECK_NETLIST),$(LANES_OFF_START))

# the same sequence on the RTL of both levels
LANES_OFF_RTL_OPTIONS ?=
lanes-off-rtl:
	$(call lanes_off,$(CHECKS)/rtl/lanes_off,$(LANES_OFF_RTL_OPTIONS))

# the testbench's runs with a monitor on the lanes' clock and transfer pins, which the sign-off's
# testbench may not read, built in two states as the sign-off builds it
LANE_PINS_DIR ?= $(CHECKS)/rtl/lane_pins
LANE_PINS_OPTIONS ?=
lane-pins:
	rm -rf $(LANE_PINS_DIR)
	python3 scripts/lane_pins.py prepare --design design.json --harness tests/harness/lane_pins_tb.sv \
	  --monitor tests/harness/lane_pin_monitor.sv --model tests/harness/lane_pin_models.sv \
	  --model tb/models/fakeram7_64x256.sv $(LANE_PINS_OPTIONS) --out $(LANE_PINS_DIR)
	$(call bench_build,$(LANE_PINS_DIR))
	for run in $$(cat $(LANE_PINS_DIR)/runs.txt); do \
	  plusargs=$$(cat $(LANE_PINS_DIR)/$$run/plusargs); \
	  ( $(call bench_run,$(LANE_PINS_DIR)/$$run,$$plusargs) ); \
	done
	python3 scripts/lane_pins.py judge --out $(LANE_PINS_DIR) | tee $(LANE_PINS_DIR)/verdict.txt; exit $${PIPESTATUS[0]}

# each check must fail on its damaged input, with its own verdict and not for want of a file
BAD := $(CHECKS)/bad
CHECKS_MAKEFILE ?= Makefile
DAMAGE := python3 tests/cases/damage.py
define expect_failure
	if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(1) > $(2) 2>&1; then echo "$(firstword $(1)) passed on a damaged input"; exit 1; fi
	grep -q ': FAIL$$' $(2) || { tail -5 $(2); echo "$(firstword $(1)) did not run on its damaged input"; exit 1; }
	@echo "$(firstword $(1)) failed on its damaged input, as it must:"
	@grep -E '^FAIL' $(2)
	@grep -E '^(trace:|clamp:|unknown (after|with)|chain .*[1-9][0-9]* (wrong|unknown))' $(2) | head -6
endef

checks-bad-inputs: checks-bad-lane checks-bad-top

.PHONY: checks-bad-lane checks-bad-top
checks-bad-lane: $(LANE_CHECK_NETLIST)
	mkdir -p $(BAD)
	$(DAMAGE) cut-scan --input $(LANE_CHECK_NETLIST) --output $(BAD)/lane_cut_scan.v
	$(call expect_failure,scan-shift-lane LANE_CHECK_NETLIST=$(BAD)/lane_cut_scan.v LANE_CHECK_DIR=$(BAD)/cut_scan,$(BAD)/cut_scan.log)
	$(DAMAGE) unreset-output --input $(LANE_CHECK_NETLIST) --output $(BAD)/lane_unreset.v
	$(call expect_failure,reset-sim-lane LANE_CHECK_NETLIST=$(BAD)/lane_unreset.v LANE_CHECK_DIR=$(BAD)/unreset,$(BAD)/unreset.log)
	$(DAMAGE) remove-clamp --rtl --input rtl/asq_clamp.sv --output $(BAD)/asq_clamp.sv
	$(call expect_failure,lanes-off-rtl CHECKS=$(BAD) LANES_OFF_RTL_OPTIONS=--replace=rtl/asq_clamp.sv=$(BAD)/asq_clamp.sv,$(BAD)/no_clamp.log)

# a cut in one of the top's own chains, a top output and an always-on valid flop without their resets,
# and one clamp of the first lane replaced by a buffer
BAD_TOP := $(BAD)/top
checks-bad-top: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	mkdir -p $(BAD_TOP)
	$(DAMAGE) cut-scan --top asq_top --library $(LANE_CHECK_NETLIST) --input $(TOP_CHECK_NETLIST) --output $(BAD_TOP)/cut_scan.v
	$(call expect_failure,scan-shift-top TOP_CHECK_NETLIST=$(BAD_TOP)/cut_scan.v TOP_CHECK_DIR=$(BAD_TOP)/cut_scan,$(BAD_TOP)/cut_scan.log)
	$(DAMAGE) unreset-output --top asq_top --port prod_ready --input $(TOP_CHECK_NETLIST) --output $(BAD_TOP)/unreset_output.v
	$(call expect_failure,reset-sim-top TOP_CHECK_NETLIST=$(BAD_TOP)/unreset_output.v TOP_CHECK_DIR=$(BAD_TOP)/unreset_output,$(BAD_TOP)/unreset_output.log)
	$(DAMAGE) unreset-flop --top asq_top --input $(TOP_CHECK_NETLIST) --output $(BAD_TOP)/unreset_flop.v
	$(call expect_failure,reset-sim-top TOP_CHECK_NETLIST=$(BAD_TOP)/unreset_flop.v TOP_CHECK_DIR=$(BAD_TOP)/unreset_flop,$(BAD_TOP)/unreset_flop.log)
	$(DAMAGE) unclamp-output --top asq_top --library $(LANE_CHECK_NETLIST) --input $(TOP_CHECK_NETLIST) --output $(BAD_TOP)/unclamp.v
	$(call expect_failure,lanes-off-sim TOP_CHECK_NETLIST=$(BAD_TOP)/unclamp.v TOP_CHECK_DIR=$(BAD_TOP)/unclamp,$(BAD_TOP)/unclamp.log)
	sed 's/test_mode ? !arst_n : release_q/test_mode ? release_q : !arst_n/' rtl/asq_reset_sync.sv > $(BAD_TOP)/swapped_bypass.sv
	grep -q 'test_mode ? release_q' $(BAD_TOP)/swapped_bypass.sv
	$(call expect_failure,reset-bypass-proof RESET_SYNC_RTL=$(BAD_TOP)/swapped_bypass.sv RESET_BYPASS_DIR=$(BAD_TOP)/swapped_bypass,$(BAD_TOP)/swapped_bypass.log)

# the lane pin monitor on a lane clock that runs through isolation or never runs, and on a false
# transfer report
lane-pins-bad:
	mkdir -p $(BAD)
	$(call expect_failure,lane-pins LANE_PINS_DIR=$(BAD)/ungated_lane_clock \
	  LANE_PINS_OPTIONS="--define UNGATED_LANE_CLOCK --only iso_phase",$(BAD)/ungated_lane_clock.log)
	$(call expect_failure,lane-pins LANE_PINS_DIR=$(BAD)/stopped_lane_clock \
	  LANE_PINS_OPTIONS="--define STOPPED_LANE_CLOCK --only axi_errors",$(BAD)/stopped_lane_clock.log)
	$(call expect_failure,lane-pins LANE_PINS_DIR=$(BAD)/extra_xfer_done \
	  LANE_PINS_OPTIONS="--define EXTRA_XFER_DONE --only axi_errors",$(BAD)/extra_xfer_done.log)
