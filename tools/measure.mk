# timer command lines of the flat timing and the clock figures, with their settings in flow/measure.mk

# one mode at one corner of the flat design, into the run folder $(1), after a session of the top alone
# that finds the ports' reference registers
define flat_time
	rm -rf $(1) && mkdir -p $(1)
	$(PIN_CPUS) laypnr -threads $(THREADS) -exit scripts/flat_reference.tcl > $(1)/reference.log 2>&1 \
	  || { tail -30 $(1)/reference.log; exit 1; }
	@if grep -E '$(UNMATCHED)' $(1)/reference.log; then echo "$(1)/reference.log: a name matches nothing"; exit 1; fi
	$(PIN_CPUS) laypnr -threads $(THREADS) -exit scripts/flat_timing.tcl > $(1)/timing.log 2>&1 \
	  || { tail -30 $(1)/timing.log; exit 1; }
	@if grep -E '$(UNMATCHED)' $(1)/timing.log; then echo "$(1)/timing.log: a name matches nothing"; exit 1; fi
endef

# clock figures of one level at one corner, log $(1)
define clock_measure
	@mkdir -p $(dir $(1))
	$(PIN_CPUS) laypnr -threads $(THREADS) -exit scripts/measure_clock.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@if grep -E '$(UNMATCHED)' $(1); then echo "$(1): a name matches nothing"; exit 1; fi
endef
