# Kit, libraries and corners

export DESIGN_NAME ?= marfa_corr
export PLATFORM ?= asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# Stage outputs, unless the Makefile sets them
export RESULTS_DIR ?= build/flow
export REPORTS_DIR ?= build/flow/reports
export LOG_DIR ?= build/flow/logs
export SDC_FILE ?= constraints/func.sdc

# Physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_MASTERS = fakeram_256x64 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t

# Timing views, LVT and SLVT, and RVT buffers for the port drivers
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES ?= $(call corner_libs,SS)
export FAST_LIB_FILES ?= $(call corner_libs,FF)

# Cells the repairs may not add
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* *_ASAP7_75t_R

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
