# Lane partition: settings by stage

export DESIGN_NAME = acq_lane
export DESIGN_JSON = designs/acq_lane.json
export SDC_FILE = constraints/acq_lane.sdc

# synthesis
export KEPT_INSTANCES = u_clk_mux u_rst_sync u_window_gate

# floorplan: core 1 wide by 3 high, pins on the south edge
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 3
export CORE_MARGIN_ROWS = 4
export FLOORPLAN_TCL = flow/lane_floorplan.tcl
export PIN_SIDE = south
export PIN_ORDER = clk_w clk_n scan_clk rate_sel test_mode acq_rst_n \
	smp_data smp_valid ctl_clear ctl_block_end ctl_word128 \
	pk_valid pk_metric pk_offset pk_ca_i pk_ca_q pk_cb_i pk_cb_q pk_lag_i pk_lag_q \
	clk_sel_w clk_sel_n scan_en scan_in scan_out
export PIN_LAYER = M5
export PIN_PITCH_TRACKS = 2

# power grid: straps up to M5, which also carries the supply pins
export PDN_TCL = flow/lane_pdn.tcl
export SUPPLY_PIN_LAYER = M5

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# scan: two chains; the clock mux and the synchronisers stay plain
export SCAN_CHAINS = 2
export SCAN_EXCLUDE = u_clk_mux.* *.u_first *.u_second

# placement
export PLACE_DENSITY = 0.66

# floorplan check: a pin moved to the west edge must fail it
CHECK_BAD_CASE = tests/cases/floorplan/lane_pin_west.tcl
CHECK_BAD_FAILS = ^FAIL pin sides: .*smp_valid on west
