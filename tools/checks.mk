# the project's netlist checks in the simulator, four-state and without timing
# $(1) run folder holding files.f, $(2) more options; the exit status is kept for the check's own verdict
define check_simulate
	cd $(1) && $(PIN_CPUS) poppy sim -f files.f --top tb -nospecify --threads $(THREADS) --seed 1 $(2) > sim.log 2>&1; \
	  echo $$? > sim.status
endef

# flops without a reset start at random values instead of unknown
CHECK_RANDOM_START := -initreg random:1

# the testbench in two states, unknowns drawn at random, as the sign-off builds it
# $(1) folder holding files.f, whose top module is tb
define bench_build
	cd $(1) && $(PIN_CPUS) poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb --x-initial unique --x-assign unique -f files.f -o bench > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
endef

# one run of that build: $(1) run folder beside the build's obj_dir, $(2) plusargs
define bench_run
	cd $(1) && ../obj_dir/bench +verilator+seed+1 $(2) > sim.log 2>&1; echo $$? > sim.status
endef
