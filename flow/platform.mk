# ASAP7 views and cell choices shared by both levels

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# threshold flavours: low Vt carries the 1 GHz paths, regular Vt the rest
export ASAP7_USE_VT ?= LVT RVT
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
lib_set = $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# slow corner for synthesis and placement, fast and typical for the views
export LIB_FILES = $(call lib_set,SS)
export LIB_FILES_SS = $(LIB_FILES)
export LIB_FILES_FF = $(call lib_set,FF)
export LIB_FILES_TT = $(call lib_set,TT)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
	DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# DFFHQx4 and DFFLQx4 have no scan twin; scan flops and clock gates come only from the flow and the wrappers
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*

# scan: each plain flop becomes the scan flop of the same drive
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_MAX_FLOPS = 2000

export NUM_CORES ?= 8
