# ASAP7 views shared by both levels
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef
VT_FLAVORS := L R SL

# standard cells by corner, LVT and RVT ahead of SLVT
cell_libs = $(foreach vt,$(VT_FLAVORS), \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)

TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM macros have one typical view, used at every corner
macro_libs = $(foreach macro,$(1),$(ASAP7_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(ASAP7_LEF)/$(macro).lef)

# spare group for metal-only changes: two-input gates, an AO22 that serves as a multiplexer, a buffer and a scan flop
export SPARE_GROUP = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 \
	OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_LOADS = 10
