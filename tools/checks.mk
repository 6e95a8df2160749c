# the project's netlist checks in the simulator, four-state and without timing
# $(1) run folder holding files.f, $(2) more options; the exit status is kept for the check's own verdict
define check_simulate
	cd $(1) && $(PIN_CPUS) poppy sim -f files.f --top tb -nospecify --threads $(THREADS) --seed 1 $(2) > sim.log 2>&1; \
	  echo $$? > sim.status
endef

# flops without a reset start at random values instead of unknown
CHECK_RANDOM_START := -initreg random:1
