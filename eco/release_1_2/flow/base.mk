# Release 1.1's RTL, the base that the metal-only change starts from. rtl/ holds the function of the
# current release, and each change after the base layers were frozen is a patch in eco/, so the base is
# rtl/ with those patches reversed, and it must give release 1.1's RTL exactly.
BASE := $(BUILD)/base
BASE_RTL_DIR := $(BASE)/rtl
ECO_PATCHES := eco/control_enable_reset.patch
BASE_RTL_SUMS := eco/release_1_1_rtl.sha256
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# the base copy of a list of RTL files
base_rtl = $(patsubst rtl/%,$(BASE_RTL_DIR)/%,$(1))

.PHONY: base-rtl base-rtl-bad
base-rtl: $(BASE)/rtl.stamp

$(BASE)/rtl.stamp: $(RTL_SOURCES) $(ECO_PATCHES) $(BASE_RTL_SUMS) scripts/base_rtl.sh
	scripts/base_rtl.sh rtl $(BASE) $(BASE_RTL_SUMS) $(ECO_PATCHES)
	touch $@

$(call base_rtl,$(RTL_SOURCES)): $(BASE)/rtl.stamp

# the same check must fail on RTL that has one more line than the patches account for
BASE_BAD := $(BUILD)/ci/base_bad
base-rtl-bad:
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)/rtl
	cp rtl/*.sv $(BASE_BAD)/rtl/
	echo >> $(BASE_BAD)/rtl/asq_sync.sv
	@if scripts/base_rtl.sh $(BASE_BAD)/rtl $(BASE_BAD)/work $(BASE_RTL_SUMS) $(ECO_PATCHES) > $(BASE_BAD)/check.log 2>&1; then \
	  echo "the base check passed on changed RTL"; exit 1; fi
	@tail -1 $(BASE_BAD)/check.log
	@echo "the base check fails on RTL that differs from release 1.1 beyond its patches, as it must"
