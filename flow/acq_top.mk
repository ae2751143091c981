# Top level: settings by stage

export DESIGN_NAME = acq_top
export DESIGN_JSON = design.json
export SDC_FILE = constraints/acq_top.sdc

# the lane is a hardened block, read as its placed views
LANE_VIEWS = $(BUILD)/acq_lane/views
MEMORIES = fakeregfile_64x64 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(LANE_VIEWS)/acq_lane.lef $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/acq_lane_SS.lib $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export BLACKBOX_MODULES = acq_lane

# synthesis
export KEPT_INSTANCES = u_clk_mux u_pclk_mux u_rst_sync u_apb_rst_sync

# floorplan: about 3:1, lane row in the east, memories in the west
export FLOORPLAN_TCL = flow/top_floorplan.tcl
export DIE_WIDTH = 450
export DIE_HEIGHT = 150
export CORE_MARGIN = 2.16
export CORE_UTILIZATION = 22
export CORE_ASPECT_RATIO = 0.333
export LANE_GAP = 8
export LANE_BOTTOM = 25
export LANE_EAST_MARGIN = 10
export MACRO_KEEPOUT = 1.0
export MACRO_ORIENT = acq_lane:N fakeram_256x64:FN fakeregfile_64x64:FN fakeram7_64x28:FN
export PIN_LAYER = M5
export WEST_PIN_LAYER = M4
export PIN_SIDES = west:p*,presetn,acq_rst_n,rate_sel,test_mode,scan_en,scan_in*,scan_out* south:*

# power grid: rails and M5 straps for the top's cells, M6 and M7 over everything
export PDN_TCL = flow/top_pdn.tcl
export SUPPLY_PIN_LAYER = M7

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: the top's own two chains on scan_in[17:16]
export SCAN_CHAINS = 2
export SCAN_FIRST_PORT = 16
export SCAN_EXCLUDE = u_clk_mux.* *.u_first *.u_second

# placement; a timing-driven global placement kept some 16,000 buffers of its own repair here and ended 40 ps
# worse than a plain one followed by repair
# At a density of 0.45 the control's paths ran 3.4 times their span and missed W by 285 ps after repair at
# draw 0 of synthesis; at 0.65 the top's logic stays together and met it (run r30).
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
# The top's long wires run on M4 to M7, so placement and the tree estimate them at M5's resistance, in place
# of the platform's mean over every layer, which buffered them for a third more resistance than they have.
export SIGNAL_WIRE_LAYER = M5
