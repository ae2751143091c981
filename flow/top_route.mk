# The top behind placement: clock trunks, its own tree, global and detailed route, GDS with the lanes,
# and the files for sign-off and flat timing

.PHONY: route-top

route-top:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) top-routed

ifeq ($(DESIGN_NAME),acq_top)

.PHONY: top-trunk top-tree top-groute top-route top-eco top-gds top-routed flat-timing flat-timing-bad clock-check

# the lane as routed, and its views
LANE_OUT = $(BUILD)/acq_lane
LANE_ROUTED = $(LANE_OUT)/layout/9_route.odb
export LANE_VIEWS
export MEMORY_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# port buffers; the clocks get the trunks' root buffers, pclk and the ports that mode w holds get one by hand
TOP_SETTINGS = PORT_BUFFER=BUFx2_ASAP7_75t_R UNBUFFERED_INPUTS="pclk scan_en test_mode"
TOP_SETTINGS += UNBUFFERED_OUTPUTS="scan_out[16] scan_out[17]"

# trunks: strong buffers along the wires, smaller ones at the lanes' pins and the top's muxes, and the pad
# that evens the top's branches with the lanes' latency, all low Vt
TOP_SETTINGS += TRUNK_BUFFER=BUFx12f_ASAP7_75t_L TRUNK_LEAF_BUFFER=BUFx4f_ASAP7_75t_L
TOP_SETTINGS += TRUNK_PAD_BUFFER=BUFx2_ASAP7_75t_L TRUNK_BALANCE_TOLERANCE=8

# the memories' clock pins hang on the register tree through a buffer of their own, clocked ahead of the
# registers for the memories' 50 ps of hold
TOP_SETTINGS += MEMORY_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L MEMORY_CLOCK_OFFSET=10 MEMORY_CLOCK_WINDOW=12

# sizes tried for the buffer that evens the top's branch with the lanes on routed wires
TOP_SETTINGS += BALANCE_BUFFERS="BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R"

# tree and repair, in ps; before routing hold is repaired only where it fails, since the ECO stage repairs it
# again on extracted wires (at global route 3,430 hold buffers in place of 4,494 with 15 ps, run r30)
TOP_SETTINGS += CTS_MAX_SKEW=40 SETUP_MARGIN=10 HOLD_MARGIN=0
TOP_SETTINGS += CTS_BUFFERS="BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"

# global route: the share of each layer kept free for the detailed router
TOP_SETTINGS += ROUTING_ADJUSTMENT=0.15

# ECO on the routed database, in ps
# The setup repair aims at the top's W target of +25 ps. Routed W can come out near 0 at a synthesis draw
# whose tracker products are slow, and a margin of 5 then left +13.9 in the flow's view (r49).
TOP_SETTINGS += ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER_SLACK=35 ECO_OUTPUT_HOLD_MARGIN=25 ECO_INPUT_SETUP_MARGIN=25 ECO_SHIFT_INPUT_HOLD_MARGIN=20 ECO_ROUNDS=3 ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L

# fill: fillers and decaps in every threshold flavour, as in the lane
TOP_SETTINGS += ROW_FILL_CELLS="$(foreach vt,$(VT_TAGS),$(patsubst %_R,%_$(vt),$(FILL_CELLS)))"

TOP_COMMON = flow/top_route_setup.tcl flow/top_route.mk $(SDC_FILE) $(SETTINGS)
top_stage = $(TOP_SETTINGS) SIGNOFF_MODE=$(FLOW_MODE) STAGE_INPUT=$(2) $(PNR_CMD) $(1) > $(3).log 2>&1 \
	|| { tail -40 $(3).log; exit 1; }

# the lane's own clock latency, which the trunks' top branches are padded to
$(LAYOUT)/lane_latency.tcl: $(LANE_ROUTED) $(call stamps,flow/lane_latency.tcl constraints/acq_lane.sdc)
	@mkdir -p $(LAYOUT)
	SDC_NO_DRIVER=1 LANE_SDC=constraints/acq_lane.sdc LATENCY_FILE=$@ STAGE_INPUT=$< \
		$(PNR_CMD) flow/lane_latency.tcl > $(LAYOUT)/lane_latency.log 2>&1 || { tail -20 $(LAYOUT)/lane_latency.log; exit 1; }

$(LAYOUT)/7_trunk.odb: $(LAYOUT)/6_place.odb $(call stamps,flow/top_trunk.tcl $(TOP_COMMON))
	$(call top_stage,flow/top_trunk.tcl,$<,$(LAYOUT)/7_trunk)

$(LAYOUT)/8_clock_tree.odb: $(LAYOUT)/7_trunk.odb $(LAYOUT)/lane_latency.tcl $(call stamps,flow/top_clock_tree.tcl $(TOP_COMMON))
	LANE_LATENCY=$(LAYOUT)/lane_latency.tcl $(call top_stage,flow/top_clock_tree.tcl,$<,$(LAYOUT)/8_clock_tree)

$(LAYOUT)/9_global_route.odb: $(LAYOUT)/8_clock_tree.odb $(LAYOUT)/lane_latency.tcl $(call stamps,flow/top_groute.tcl $(TOP_COMMON))
	LANE_LATENCY=$(LAYOUT)/lane_latency.tcl $(call top_stage,flow/top_groute.tcl,$<,$(LAYOUT)/9_global_route)

$(LAYOUT)/10_detail_route.odb: $(LAYOUT)/9_global_route.odb $(call stamps,flow/top_droute.tcl $(TOP_COMMON))
	$(call top_stage,flow/top_droute.tcl,$<,$(LAYOUT)/10_detail_route)

# the last violations, repaired on the routed database
$(LAYOUT)/11_eco.odb: $(LAYOUT)/10_detail_route.odb $(LAYOUT)/lane_latency.tcl $(call stamps,flow/top_eco.tcl $(TOP_COMMON))
	LANE_LATENCY=$(LAYOUT)/lane_latency.tcl $(call top_stage,flow/top_eco.tcl,$<,$(LAYOUT)/11_eco)

# GDS: the cells' layouts, the lanes' own GDS, and the memories, which have no layout, as empty cells
GDS_ALLOW_EMPTY = fake*
TOP_CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
$(LAYOUT)/12_merged.gds: $(LAYOUT)/11_eco.odb $(LANE_OUT)/final/acq_lane.gds $(call stamps,flow/top_def2gds.py)
	klayout -zz -rd def_file=$(LAYOUT)/11_eco.def -rd out_file=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
		-rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(LANE_OUT)/final/acq_lane.gds" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
		-r flow/top_def2gds.py > $(LAYOUT)/12_merged.log 2>&1 || { tail -20 $(LAYOUT)/12_merged.log; exit 1; }

# extracted wires of a routed database, for flat timing across the levels
$(LAYOUT)/acq_top.spef: $(LAYOUT)/11_eco.odb flow/write_spef.tcl
	STAGE_INPUT=$< SPEF_FILE=$@ $(PNR_CMD) flow/write_spef.tcl > $(LAYOUT)/acq_top.spef.log 2>&1 \
		|| { tail -20 $(LAYOUT)/acq_top.spef.log; exit 1; }
$(LAYOUT)/acq_lane.spef: $(LANE_ROUTED) flow/write_spef.tcl
	STAGE_INPUT=$< SPEF_FILE=$@ $(PNR_CMD) flow/write_spef.tcl > $(LAYOUT)/acq_lane.spef.log 2>&1 \
		|| { tail -20 $(LAYOUT)/acq_lane.spef.log; exit 1; }

top-trunk: $(LAYOUT)/7_trunk.odb
top-tree: $(LAYOUT)/8_clock_tree.odb
top-groute: $(LAYOUT)/9_global_route.odb
top-route: $(LAYOUT)/10_detail_route.odb
top-eco: $(LAYOUT)/11_eco.odb
top-gds: $(LAYOUT)/12_merged.gds

# files that sign-off reads
ROUTED = $(OUT)/routed
ROUTED_FILES = $(ROUTED)/$(DESIGN_NAME).def $(ROUTED)/$(DESIGN_NAME).gds $(ROUTED)/$(DESIGN_NAME).v

$(ROUTED_FILES) &: $(LAYOUT)/11_eco.odb $(LAYOUT)/12_merged.gds
	@mkdir -p $(ROUTED)
	cp $(LAYOUT)/11_eco.def $(ROUTED)/$(DESIGN_NAME).def
	cp $(LAYOUT)/12_merged.gds $(ROUTED)/$(DESIGN_NAME).gds
	cp $(LAYOUT)/11_eco.v $(ROUTED)/$(DESIGN_NAME).v

top-routed: $(ROUTED_FILES)
	@grep -h -E "^(timing|eco): (routed|eco|no|[0-9])" $(LAYOUT)/10_detail_route.log $(LAYOUT)/11_eco.log || true

# flat timing and the clock check across both levels, from the routed netlists and their wires
FLAT_INPUTS = TOP_NETLIST=$(ROUTED)/$(DESIGN_NAME).v TOP_SPEF=$(LAYOUT)/acq_top.spef \
	LANE_NETLIST=$(LANE_OUT)/final/acq_lane.v LANE_SPEF=$(LAYOUT)/acq_lane.spef
FLAT_DIR = $(OUT)/flat
FLAT_MODES ?= w n shift capture
FLAT_CORNERS ?= SS TT FF

flat-timing: $(ROUTED_FILES) $(LAYOUT)/acq_top.spef $(LAYOUT)/acq_lane.spef
	@mkdir -p $(FLAT_DIR)
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
		$(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			$(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
		grep -h "^flat:" $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done

# a clk_w of 600 ps must fail flat timing in mode w
flat-timing-bad: $(ROUTED_FILES) $(LAYOUT)/acq_top.spef $(LAYOUT)/acq_lane.spef
	@mkdir -p $(FLAT_DIR)
	sed 's/-period 1000 /-period 600 /' $(SDC_FILE) > $(FLAT_DIR)/fast_clock.sdc
	! $(FLAT_INPUTS) FLAT_MODE=w FLAT_CORNER=SS FLAT_SDC=$(FLAT_DIR)/fast_clock.sdc \
		$(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/bad.log 2>&1
	grep -q "flat: w SS FAIL, negative slack" $(FLAT_DIR)/bad.log
	grep -h "^flat:" $(FLAT_DIR)/bad.log

clock-check: $(ROUTED_FILES) $(LAYOUT)/acq_top.spef $(LAYOUT)/acq_lane.spef
	@mkdir -p $(FLAT_DIR)
	$(FLAT_INPUTS) $(PNR_CMD) scripts/clock_check.tcl > $(FLAT_DIR)/clock_check.log 2>&1 \
		|| { tail -30 $(FLAT_DIR)/clock_check.log; exit 1; }
	@grep -h "^clock" $(FLAT_DIR)/clock_check.log

endif
