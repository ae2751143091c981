# Layout behind placement: clock tree, global and detailed route, GDS and the files for sign-off

.PHONY: route-lane

route-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) final

ifdef DESIGN_CONFIG

.PHONY: cts groute route gds final

# port buffers, of the drive that the SDC gives the ports; clk_w and clk_n get the tree's root buffers
export PORT_BUFFER ?= BUFx2_ASAP7_75t_R
export UNBUFFERED_INPUTS ?= scan_clk scan_en test_mode

# clock tree and repair, in ps
export CTS_MAX_SKEW ?= 80
export SETUP_MARGIN ?= 10
export HOLD_MARGIN ?= 10

# global route: the platform's share of each layer kept free for the detailed router
export ROUTING_ADJUSTMENT ?= 0.25

# fill: the platform's fillers and decaps in every threshold flavour placed, so that each row has its own
export ROW_FILL_CELLS = $(foreach vt,$(VT_TAGS),$(patsubst %_R,%_$(vt),$(FILL_CELLS)))

ROUTE_COMMON = flow/route_setup.tcl flow/route.mk $(SDC_FILE) $(SETTINGS)

$(LAYOUT)/7_cts.odb: $(LAYOUT)/6_place.odb $(call stamps,flow/cts.tcl $(ROUTE_COMMON))
	$(call stage,flow/cts.tcl,$<,$(LAYOUT)/7_cts)

$(LAYOUT)/8_groute.odb: $(LAYOUT)/7_cts.odb $(call stamps,flow/groute.tcl $(ROUTE_COMMON))
	$(call stage,flow/groute.tcl,$<,$(LAYOUT)/8_groute)

$(LAYOUT)/9_route.odb: $(LAYOUT)/8_groute.odb $(call stamps,flow/droute.tcl $(ROUTE_COMMON))
	$(call stage,flow/droute.tcl,$<,$(LAYOUT)/9_route)

# GDS from the routed DEF and the cells' own layouts
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LAYOUT)/10_gds.gds: $(LAYOUT)/9_route.odb $(call stamps,flow/def2gds.py)
	klayout -zz -rd def_file=$(LAYOUT)/9_route.def -rd out_file=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF)" -rd cell_gds="$(CELL_GDS)" \
		-r flow/def2gds.py > $(LAYOUT)/10_gds.log 2>&1 || { tail -20 $(LAYOUT)/10_gds.log; exit 1; }

cts: $(LAYOUT)/7_cts.odb
groute: $(LAYOUT)/8_groute.odb
route: $(LAYOUT)/9_route.odb
gds: $(LAYOUT)/10_gds.gds

# files that sign-off and the top read
FINAL = $(OUT)/final
FINAL_FILES = $(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).v

$(FINAL_FILES) &: $(LAYOUT)/9_route.odb $(LAYOUT)/10_gds.gds
	@mkdir -p $(FINAL)
	cp $(LAYOUT)/9_route.def $(FINAL)/$(DESIGN_NAME).def
	cp $(LAYOUT)/10_gds.gds $(FINAL)/$(DESIGN_NAME).gds
	cp $(LAYOUT)/9_route.v $(FINAL)/$(DESIGN_NAME).v

final: $(FINAL_FILES)
	@grep -h -E "^timing: routed" $(LAYOUT)/9_route.log

# views for the top come from the routed lane once it exists, with its tree and extracted wires
ifneq ($(wildcard $(LAYOUT)/9_route.odb),)
VIEW_LIBS = $(VIEWS)/$(DESIGN_NAME)_SS.lib $(VIEWS)/$(DESIGN_NAME)_TT.lib $(VIEWS)/$(DESIGN_NAME)_FF.lib
$(VIEW_LIBS): $(VIEWS)/$(DESIGN_NAME)_%.lib: $(LAYOUT)/9_route.odb $(call stamps,flow/lane_views.tcl $(SDC_FILE))
	@mkdir -p $(VIEWS)
	SIGNOFF_MODE=views SDC_NO_DRIVER=1 VIEW_ROUTED=1 VIEW_CORNER=$* VIEW_DIR=$(VIEWS) LIB_FILES="$(LIB_FILES_$*)" \
		STAGE_INPUT=$< $(PNR_CMD) flow/lane_views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }
endif

endif
