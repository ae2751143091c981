# Hand-off views of each routed level: GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC by mode

.PHONY: handoff handoff-level cell-mix cell-mix-bad picture-routed

handoff:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) handoff-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) handoff-level

# pictures of the routed levels, for the documents
picture-routed:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) picture-routed-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) picture-routed-level

# utilization and the share of super-low Vt cells of each routed level
cell-mix:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) cell-mix-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) cell-mix-level

# the lane's layout with every cell on super-low Vt must fail
cell-mix-bad:
	@mkdir -p $(BUILD)/acq_lane/check
	sed -E 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(BUILD)/acq_lane/layout/9_route.def > $(BUILD)/acq_lane/check/slvt.def
	! python3 scripts/cell_mix.py --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--def $(BUILD)/acq_lane/check/slvt.def | tee $(BUILD)/acq_lane/check/slvt.txt
	grep -q "^FAIL SLVT share: 100.0%" $(BUILD)/acq_lane/check/slvt.txt

ifdef DESIGN_CONFIG

.PHONY: cell-mix-level picture-routed-level

HANDOFF = $(BUILD)/handoff/$(DESIGN_NAME)
HANDOFF_MODES = w n shift
HANDOFF_CORNERS = SS TT FF

ifeq ($(DESIGN_NAME),acq_lane)
HANDOFF_DB = $(LAYOUT)/9_route.odb
HANDOFF_GDS = $(LAYOUT)/10_gds.gds
HANDOFF_NETLIST = $(LAYOUT)/9_route.v
HANDOFF_DEF = $(LAYOUT)/9_route.def
handoff_libs =
else
HANDOFF_DB = $(LAYOUT)/11_eco.odb
HANDOFF_GDS = $(LAYOUT)/12_merged.gds
HANDOFF_NETLIST = $(LAYOUT)/11_eco.v
HANDOFF_DEF = $(LAYOUT)/11_eco.def
handoff_libs = $(LANE_VIEWS)/acq_lane_$(1).lib $(MEMORY_LIBS)
endif

HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).lib))

# one session for each mode and corner; the SS session also writes the mode's SDC, and w at SS the LEF
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DB) $(call stamps,flow/handoff.tcl $(SDC_FILE))
	@mkdir -p $(HANDOFF)
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
		VIEW_CORNER=$(lastword $(subst _, ,$*)) SDC_NO_DRIVER=1 HANDOFF_DIR=$(HANDOFF) \
		LIB_FILES="$(LIB_FILES_$(lastword $(subst _, ,$*)))" \
		ADDITIONAL_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" STAGE_INPUT=$< \
		$(PNR_CMD) flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -20 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/$(DESIGN_NAME).spef: $(HANDOFF_DB) flow/write_spef.tcl
	@mkdir -p $(HANDOFF)
	STAGE_INPUT=$< SPEF_FILE=$@ $(PNR_CMD) flow/write_spef.tcl > $(HANDOFF)/spef.log 2>&1 \
		|| { tail -20 $(HANDOFF)/spef.log; exit 1; }

handoff-level: $(HANDOFF_LIBS) $(HANDOFF)/$(DESIGN_NAME).spef
	cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF)/$(DESIGN_NAME).v
	for file in $(DESIGN_NAME).lef $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc); do \
		test -s $(HANDOFF)/$$file || { echo "handoff: $$file was not written"; exit 1; }; \
	done
	ls $(HANDOFF)

picture-routed-level:
	DEF_FILE=$(HANDOFF_DEF) PICTURE=$(OUT)/$(DESIGN_NAME)_routed.png PICTURE_WIDTH=$(if $(filter acq_lane,$(DESIGN_NAME)),300,800) $(PICTURE_CMD) flow/picture.tcl \
		> $(OUT)/picture_routed.log 2>&1 || { tail -20 $(OUT)/picture_routed.log; exit 1; }

CELL_MIX = python3 scripts/cell_mix.py $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

cell-mix-level:
	$(CELL_MIX) --def $(HANDOFF_DEF)

endif
