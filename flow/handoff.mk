# Hand-off views of each routed level: GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC by mode

.PHONY: handoff handoff-level handoff-check handoff-check-bad interface-check interface-check-bad cell-mix cell-mix-bad \
	picture-routed picture-floorplan

handoff:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) handoff-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) handoff-level

# each hand-off view read back with the open tools: loads, links and keeps its arcs
handoff-check:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) handoff-check-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) handoff-check-level

# the top's views with the timing groups of est_ready cut from the W view at SS, and the SPEF cut after
# 40,000 of its 46,186 nets, must fail the read-back
HANDOFF_BAD = $(BUILD)/handoff_bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/acq_top
	cp -r $(BUILD)/handoff/acq_lane $(HANDOFF_BAD)/
	cp $(BUILD)/handoff/acq_top/acq_top{.lef,.gds,.v,_*.sdc,_*.lib} $(HANDOFF_BAD)/acq_top/
	python3 scripts/handoff_break.py --pin est_ready $(BUILD)/handoff/acq_top/acq_top_w_SS.lib \
		> $(HANDOFF_BAD)/acq_top/acq_top_w_SS.lib
	awk '/^\*D_NET/ && ++nets > 40000 { exit } { print }' $(BUILD)/handoff/acq_top/acq_top.spef \
		> $(HANDOFF_BAD)/acq_top/acq_top.spef
	! $(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) HANDOFF_CHECK_VIEWS=$(HANDOFF_BAD) \
		HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/check handoff-check-level 2>&1 | tee $(HANDOFF_BAD)/check.txt
	grep -q "^handoff-check: FAIL acq_top_w_SS.lib: 1 of .* ports have no clock-to-output arc, first est_ready" \
		$(HANDOFF_BAD)/check.txt
	grep -q "^handoff-check: FAIL acq_top.spef leaves [0-9]* connected nets without wires" $(HANDOFF_BAD)/check.txt

# pins and outline of each level's LEF against the tables of release 1.0, which the neighbours were placed against
INTERFACE_TABLES = tests/cases/interface_1_0
INTERFACE_CHECK = python3 scripts/lef_interface.py check --label "release 1.0"

interface-check:
	status=0; \
	$(INTERFACE_CHECK) --table $(INTERFACE_TABLES)/acq_lane.csv $(BUILD)/handoff/acq_lane/acq_lane.lef \
		$(BUILD)/acq_lane/views/acq_lane.lef || status=1; \
	$(INTERFACE_CHECK) --table $(INTERFACE_TABLES)/acq_top.csv $(BUILD)/handoff/acq_top/acq_top.lef || status=1; \
	exit $$status

# copies of the top's LEF with est_ready moved 0.144 um east, scan_in[3] on M6 in place of M4, and a polygon
# in est_ren, and a LEF that is missing, must each fail
INTERFACE_BAD = $(BUILD)/interface_bad
pin_edit = awk -v pin='$(1)' '$$1 == "PIN" { inside = ($$2 == pin) } $$1 == "END" && $$2 == pin { inside = 0 } \
	inside && $(2) 1' $(BUILD)/handoff/acq_top/acq_top.lef > $(INTERFACE_BAD)/$(3).lef

interface-check-bad:
	rm -rf $(INTERFACE_BAD) && mkdir -p $(INTERFACE_BAD)
	$(call pin_edit,est_ready,$$1 == "RECT" { $$2 += 0.144; $$4 += 0.144 },moved)
	$(call pin_edit,scan_in[3],$$1 == "LAYER" { $$2 = "M6" },layer)
	$(call pin_edit,est_ren,$$1 == "RECT" { $$1 = "POLYGON" },polygon)
	! $(INTERFACE_CHECK) --table $(INTERFACE_TABLES)/acq_top.csv $(INTERFACE_BAD)/{moved,layer,polygon,missing}.lef \
		| tee $(INTERFACE_BAD)/check.txt
	grep -q "^interface-check: FAIL acq_top (.*/moved.lef): pin est_ready moved: M5 53.52 0 53.544 0.2 in release 1.0, now M5 53.664 0 53.688 0.2" \
		$(INTERFACE_BAD)/check.txt
	grep -q "^interface-check: FAIL acq_top (.*/layer.lef): pin scan_in\[3\] layer changed from M4 to M6" $(INTERFACE_BAD)/check.txt
	grep -q "^interface-check: FAIL acq_top (.*/polygon.lef): cannot read the LEF: line [0-9]*: unparsed statement 'POLYGON" \
		$(INTERFACE_BAD)/check.txt
	grep -q "^interface-check: FAIL acq_top (.*/missing.lef): cannot read the LEF: .*No such file" $(INTERFACE_BAD)/check.txt
	! grep -q "PASS" $(INTERFACE_BAD)/check.txt

# pictures of the routed levels, for the documents
picture-routed:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) picture-routed-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) picture-routed-level

# floorplan of the routed top for the README
picture-floorplan:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) picture-floorplan-level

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

.PHONY: cell-mix-level picture-routed-level picture-floorplan-level handoff-check-level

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

# read-back of the level's views; ports that carry no arc by design are listed for each level, MODE:PATTERN
# for one mode only
HANDOFF_CHECK_VIEWS ?= $(BUILD)/handoff
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
CHECK_VIEWS = $(HANDOFF_CHECK_VIEWS)/$(DESIGN_NAME)
CHECK_OUT = $(HANDOFF_CHECK_OUT)/$(DESIGN_NAME)
CHECK_THREADS = 4
PYTHON_EXE ?= python3

ifeq ($(DESIGN_NAME),acq_lane)
# the scan outputs have arcs in shift only
HANDOFF_UNTIMED = w:scan_out* n:scan_out*
CHECK_LINK_LEFS =
CHECK_LINK_LIBS =
else
# pprot drives nothing in the netlist, and the scan outputs have arcs in shift only
HANDOFF_UNTIMED = pprot* w:scan_out* n:scan_out*
CHECK_LINK_LEFS = $(HANDOFF_CHECK_VIEWS)/acq_lane/acq_lane.lef $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
CHECK_LINK_LIBS = $(HANDOFF_CHECK_VIEWS)/acq_lane/acq_lane_w_SS.lib $(MEMORY_LIBS)
endif

handoff-check-level:
	@rm -rf $(CHECK_OUT) && mkdir -p $(CHECK_OUT)
	for mode in $(HANDOFF_MODES); do \
		python3 scripts/handoff_boundary.py --netlist $(CHECK_VIEWS)/$(DESIGN_NAME).v --module $(DESIGN_NAME) \
			--sdc $(CHECK_VIEWS)/$(DESIGN_NAME)_$$mode.sdc --mode $$mode --untimed "$(HANDOFF_UNTIMED)" \
			--wrapper $(CHECK_OUT)/wrapper.v --boundary-sdc $(CHECK_OUT)/boundary_$$mode.sdc \
			--expect $(CHECK_OUT)/expect_$$mode.tcl || exit 1; \
	done
	HANDOFF_DIR=$(CHECK_VIEWS) CHECK_DIR=$(CHECK_OUT) HANDOFF_MODES="$(HANDOFF_MODES)" \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" LINK_LEFS="$(CHECK_LINK_LEFS)" LINK_LIBS="$(CHECK_LINK_LIBS)" \
		timeout 600 $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit flow/handoff_check.tcl \
		2>&1 | tee $(CHECK_OUT)/views.log | grep -E "handoff-check:|^\[ERROR"
	timeout 300 $(PYTHON_EXE) scripts/handoff_gds.py --gds $(CHECK_VIEWS)/$(DESIGN_NAME).gds \
		--size $(CHECK_OUT)/lef_size.txt
ifeq ($(DESIGN_NAME),acq_top)
	for mode in w n; do \
		CHECK_DIR=$(CHECK_OUT) HANDOFF_DIR=$(CHECK_VIEWS) CHECK_MODE=$$mode \
			timeout 300 $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit flow/handoff_timing.tcl \
			2>&1 | tee $(CHECK_OUT)/timing_$$mode.log | grep -E "handoff-check:|^\[ERROR" || exit 1; \
	done
endif

# doc/images/acq_top_floorplan.png is generated by this target
FLOORPLAN_DEF ?= $(HANDOFF_DEF)
picture-floorplan-level:
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) \
		$(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) --width 900 --out doc/images/$(DESIGN_NAME)_floorplan.png

CELL_MIX = python3 scripts/cell_mix.py $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

cell-mix-level:
	$(CELL_MIX) --def $(HANDOFF_DEF)

endif
