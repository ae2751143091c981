# Top level constraints, in ps and fF; SIGNOFF_MODE picks w, n, shift, capture or mux

set mode w
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {w n shift capture mux}} {
    error "acq_top.sdc: unknown mode $mode"
}
set acq_clock [dict get {w clk_w n clk_n shift scan_clk capture scan_clk mux clk_w} $mode]
set acq_period [dict get {w 1000 n 1600 shift 10000 capture 10000 mux 1000} $mode]

# clocks: all four run in every mode, since each mux holds flops on clk_w and clk_n
create_clock -name clk_w -period 1000 [get_ports clk_w]
create_clock -name clk_n -period 1600 [get_ports clk_n]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_w]
set_clock_uncertainty -setup 48 [get_clocks clk_n]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock muxes: the top's own, and the clock pins of the lanes, whose views hold arcs for every clock
set mux_gate_w [get_pins u_clk_mux.u_gate_w.u_gate/ENA]
set mux_gate_n [get_pins u_clk_mux.u_gate_n.u_gate/ENA]
set lanes [get_cells u_lane*]

# mode
switch $mode {
    w {
        # functional in W: every mux passes clk_w, the APB side runs on pclk
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 $mux_gate_w
        set_case_analysis 0 $mux_gate_n
        # the lanes' muxes pass clk_w alone, as the top's does
        set_sense -type clock -stop_propagation -clocks [get_clocks clk_n] [get_pins -of_objects $lanes -filter "name == clk_n"]
        set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins -of_objects $lanes -filter "name == scan_clk"]
    }
    n {
        # functional in N: every mux passes clk_n, the APB side runs on pclk
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 $mux_gate_w
        set_case_analysis 1 $mux_gate_n
        # the lanes' muxes pass clk_n alone, as the top's does
        set_sense -type clock -stop_propagation -clocks [get_clocks clk_w] [get_pins -of_objects $lanes -filter "name == clk_w"]
        set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins -of_objects $lanes -filter "name == scan_clk"]
    }
    shift - capture {
        # scan shift and capture: every mux and the APB clock's mux pass scan_clk, and capture times the
        # functional paths between the APB side, the lanes and the top on that one clock
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
        # the lanes' muxes pass scan_clk alone, as the top's does
        set_sense -type clock -stop_propagation -clocks [get_clocks clk_w] [get_pins -of_objects $lanes -filter "name == clk_w"]
        set_sense -type clock -stop_propagation -clocks [get_clocks clk_n] [get_pins -of_objects $lanes -filter "name == clk_n"]
    }
    mux {
        # handover check: no case analysis on the top mux's enables, so that each enable flop is timed to its
        # clock gate on both clocks; the lanes take clk_w and clk_n, and scan_clk stops at their pins
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins -of_objects $lanes -filter "name == scan_clk"]
    }
}

# mux output in the handover check
# both functional clocks pass the mux there, but never at once, so each gets a clock of its own at the mux's
# output; two clocks on one pin stop the tree builder, so they come after the tree
set engine_clocks [list $acq_clock]
if {$mode eq "mux"} {
    set engine_clocks {clk_w clk_n}
}
if {$mode eq "mux" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set mux_output [get_pins u_clk_mux.u_test_mux/Y]
    create_generated_clock -name clk_acq_w -source [get_ports clk_w] -master_clock clk_w -divide_by 1 \
        -combinational -add $mux_output
    create_generated_clock -name clk_acq_n -source [get_ports clk_n] -master_clock clk_n -divide_by 1 \
        -combinational -add $mux_output
    set_propagated_clock [get_clocks {clk_acq_w clk_acq_n}]
    set_clock_uncertainty -setup 30 [get_clocks clk_acq_w]
    set_clock_uncertainty -setup 48 [get_clocks clk_acq_n]
    set_clock_uncertainty -hold 10 [get_clocks {clk_acq_w clk_acq_n}]
    set acq_clock clk_acq_w
    set engine_clocks {clk_acq_w clk_acq_n}
    # the two mux outputs are one wire that carries one clock at a time
    set_clock_groups -physically_exclusive -group clk_acq_w -group clk_acq_n

    # The lanes and the top switch rate on synchronisers of their own, so for a few cycles of a handover a
    # lane can run on one rate while the top runs on the other. The engine aborts and clears across every
    # switch and uses nothing that crosses between the rates then, so those paths are bounded by one clk_n
    # period and have no hold check. The bound counts from the lane's clock pin, since the lane's view
    # holds its own tree inside the clock-to-output arc.
    set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_acq_n]
    set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_acq_n]
    set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_acq_n] -to [get_clocks clk_w]
    set_false_path -hold -from [get_clocks clk_acq_n] -to [get_clocks clk_w]
    set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_acq_w]
    set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_acq_w]
    set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_acq_w] -to [get_clocks clk_n]
    set_false_path -hold -from [get_clocks clk_acq_w] -to [get_clocks clk_n]
}

# drivers and loads; the hand-off views are written without the driver, which would count into every arc
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Outputs' hold: no external hold time, so the data may change at the reference itself. The layout's last
# stage may ask for OUTPUT_HOLD_MARGIN ps more (see flow/top_eco.tcl); unset, as at sign-off, there is none.
set output_hold 0
if {[info exists ::env(OUTPUT_HOLD_MARGIN)]} {
    set output_hold [expr {-$::env(OUTPUT_HOLD_MARGIN)}]
}
# Inputs' setup in the engine's modes: the same stage may ask for INPUT_SETUP_MARGIN ps more; unset, none.
set input_setup 0
if {[info exists ::env(INPUT_SETUP_MARGIN)]} {
    set input_setup $::env(INPUT_SETUP_MARGIN)
}
# Inputs' hold in shift and capture: the same stage may ask for SHIFT_INPUT_HOLD_MARGIN ps more; unset, none.
set shift_input_hold 0
if {[info exists ::env(SHIFT_INPUT_HOLD_MARGIN)]} {
    set shift_input_hold [expr {-$::env(SHIFT_INPUT_HOLD_MARGIN)}]
}
set samples [get_ports {smp_data* smp_valid}]
set report [get_ports rpt_*]
set estimate_inputs [get_ports {est_raddr* est_ren}]
set estimate_outputs [get_ports {est_rdata* est_rvalid est_ready}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set asynchronous [get_ports {presetn acq_rst_n rate_sel}]

if {$mode in {shift capture}} {
    # scan shift and capture: 40% of scan_clk on every port
    set outside [at_mean_arrival scan_clk]
    # the asynchronous inputs stay out: their bound below is a wire delay with no input delay
    set inputs [concat $samples $estimate_inputs $apb_inputs $test_inputs]
    set outputs [concat $report $estimate_outputs $apb_outputs $test_outputs]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min $shift_input_hold $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min $output_hold $outputs
} else {
    set outside [at_mean_arrival $acq_clock]

    # samples from the deserializer
    set_input_delay {*}$outside -max [expr {0.45 * $acq_period + $input_setup}] $samples
    set_input_delay {*}$outside -min 0 $samples

    # acquisition report
    set_output_delay {*}$outside -max [expr {0.50 * $acq_period}] $report
    set_output_delay {*}$outside -min $output_hold $report

    # estimate read port
    set_input_delay {*}$outside -max [expr {0.40 * $acq_period + $input_setup}] $estimate_inputs
    set_input_delay {*}$outside -min 0 $estimate_inputs
    set_output_delay {*}$outside -max [expr {0.50 * $acq_period}] $estimate_outputs
    set_output_delay {*}$outside -min $output_hold $estimate_outputs

    # scan ports carry data only in shift, which gives them their budget; here they take 10% of the cycle,
    # since the chains cross the die from the west pins to the lanes
    set_input_delay {*}$outside -max [expr {0.10 * $acq_period + $input_setup}] $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max [expr {0.10 * $acq_period}] $test_outputs
    set_output_delay {*}$outside -min $output_hold $test_outputs

    # APB on pclk
    set apb [at_mean_arrival pclk]
    set_input_delay {*}$apb -max 4000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 4000 $apb_outputs
    set_output_delay {*}$apb -min $output_hold $apb_outputs
}

# tracker turn
if {$mode in {w n mux}} {
    set turn_products [get_cells {u_control.u_tracker.product_*}]
    set turn_reference [get_pins {u_control.u_tracker.word_*/D}]
    # The turn products hold from one block result to the next, and results come at least two cycles apart.
    # The last turn a word long, the next reference, takes its direction from them in the decision cycle, the
    # second after they were loaded, so these paths get two cycles. The testbench's turn check fails a
    # decision after a change.
    set_multicycle_path 2 -setup -from $turn_products -to $turn_reference
    set_multicycle_path 1 -hold -from $turn_products -to $turn_reference

    # The flip is read in the same decision cycle from the products, the step-1 peak comparison and word
    # count, and the reference, which hold since the result or the decision before, so its paths into the
    # decision's registers get two cycles too, under the same check.
    set flip_from [get_cells {u_control.u_tracker.product_* u_control.u_tracker.word_*
        u_control.u_tracker.step1_comparable* u_control.u_tracker.step1_words*}]
    set flip_to [get_pins {u_control.u_tracker.state*/D u_control.u_tracker.run*/D u_control.u_tracker.cap_arm*/D
        u_control.u_tracker.cap_fs*/D u_control.u_tracker.report_end*/D}]
    set_multicycle_path 2 -setup -from $flip_from -to $flip_to
    set_multicycle_path 1 -hold -from $flip_from -to $flip_to
}

# asynchronous inputs
# presetn, acq_rst_n and rate_sel reach only synchronisers and the asynchronous pins of reset synchronisers,
# so their wires are bounded by one clk_w period and have no hold check
set_max_delay 1000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# A lane's view counts the lane's own clock tree against these inputs, so at the top the bound would end
# some 450 ps late at the lane's pin, and lane 7 at the east end missed it by 13 ps in flat timing. The wire
# to each lane's pin gets 850 ps, which leaves 150 ps to the lane's synchronisers (94 ps as routed).
set lane_asynchronous [get_pins -quiet {u_lane*/acq_rst_n u_lane*/rate_sel}]
if {[llength $lane_asynchronous]} {
    set_max_delay 850 -ignore_clock_latency -from [get_ports {acq_rst_n rate_sel}] -to $lane_asynchronous
}

# clock mux handover
# each side of the top's mux sees the other side's enable only through a two-flop synchroniser in its own
# domain, so the crossing needs a bounded wire and no hold check; no clock groups, which would drop the bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_n]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_w]

# mux states
# the nine muxes' enables reach the control only through its two-flop synchronisers. An enable on the clock
# that the muxes do not pass in this mode has no clock at the top, so its bound starts at the lane's pin and
# it has no hold check. An enable on the running clock is an ordinary path and keeps both checks.
set crossing_syncs [dict get {
    w       {u_control.gen_select_sync*u_sync_n.u_first/D}
    n       {u_control.gen_select_sync*u_sync_w.u_first/D}
    mux     {u_control.gen_select_sync*u_first/D}
    shift   {u_control.gen_select_sync*u_first/D}
    capture {u_control.gen_select_sync*u_first/D}
} $mode]
set select_syncs [get_pins $crossing_syncs]
set_max_delay $acq_period -ignore_clock_latency -to $select_syncs
set_false_path -hold -to $select_syncs

# APB crossings
# pclk and clk_acq meet only in request and acknowledge handshakes, whose flags pass two-flop synchronisers
# while the data they carry is held; a bound of one clk_acq period keeps the data ahead of its flag
if {$mode in {w n mux}} {
    set_max_delay $acq_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks $engine_clocks]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks $engine_clocks]
    set_max_delay $acq_period -ignore_clock_latency -from [get_clocks $engine_clocks] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks $engine_clocks] -to [get_clocks pclk]
}

# on-chip variation; the memories have only a typical view, so they take twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}
