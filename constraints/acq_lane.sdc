# Lane partition constraints, in ps and fF; SIGNOFF_MODE picks w, n, shift, capture, mux or views

set mode w
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {w n shift capture mux views}} {
    error "acq_lane.sdc: unknown mode $mode"
}
set acq_clock [dict get {w clk_w n clk_n shift scan_clk capture scan_clk mux clk_w views clk_w} $mode]
set acq_period [dict get {w 1000 n 1600 shift 10000 capture 10000 mux 1000 views 1000} $mode]

# clocks: all three run in every mode, since the mux holds flops on clk_w and clk_n
create_clock -name clk_w -period 1000 [get_ports clk_w]
create_clock -name clk_n -period 1600 [get_ports clk_n]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_w]
set_clock_uncertainty -setup 48 [get_clocks clk_n]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock mux: the enable pin of each side's gate
set mux_gate_w [get_pins u_clk_mux.u_gate_w.u_gate/ENA]
set mux_gate_n [get_pins u_clk_mux.u_gate_n.u_gate/ENA]

# mode
switch $mode {
    w {
        # functional in W: the mux passes clk_w alone
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 $mux_gate_w
        set_case_analysis 0 $mux_gate_n
    }
    n {
        # functional in N: the mux passes clk_n alone
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 $mux_gate_w
        set_case_analysis 1 $mux_gate_n
    }
    shift {
        # scan shift: the mux's test input passes scan_clk
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # scan capture: scan_clk at every register, functional paths between them
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    mux {
        # handover check: no case analysis on the mux's enables, so that each enable flop is timed to its
        # clock gate on both clocks; the engine takes the two clocks apart behind the mux
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    views {
        # timing views for the top: no case analysis, so that every clock reaches the registers and the
        # model has arcs for each; the top stops the clocks that its mode does not use at the lane's pins
    }
}

# mux output in the handover check
# both functional clocks pass the mux there, but never at once, so each gets a clock of its own at the mux's
# output, exclusive of the other; two clocks on one pin stop the tree builder, so they come after the tree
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
    # the two mux outputs are one wire that carries one clock at a time
    set_clock_groups -physically_exclusive -group clk_acq_w -group clk_acq_n
}

# drivers and loads; views for the top are written without the driver, which would count into every arc
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $acq_clock]
set data_inputs [get_ports {smp_data* smp_valid ctl_*}]
set data_outputs [get_ports pk_*]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
if {$mode in {shift capture}} {
    # scan shift and capture: 40% of scan_clk on every port
    # rate_sel and acq_rst_n stay out: their bound below is a wire delay with no input delay
    set shift_inputs [concat $data_inputs $scan_inputs]
    set_input_delay {*}$outside -max [expr {0.40 * $acq_period}] $shift_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    # the top's broadcast registers, as in the functional modes below
    set_input_delay {*}$outside -min 20 $data_inputs
    set shift_outputs [concat $data_outputs $scan_outputs]
    set_output_delay {*}$outside -max [expr {0.40 * $acq_period}] $shift_outputs
    set_output_delay {*}$outside -min 0 $shift_outputs
} else {
    # broadcast registers at the top feed the lane, and the top's arbitration reads the lane's output registers
    # The top launches these inputs from its own registers, balanced to the lanes' arrival, so they change
    # at least a clock-to-output and the broadcast wire after the lane's clock. The lane counts on 20 ps of
    # that, and the top's timing of the lane's view and flat timing hold the top to it; padding the inputs
    # here would be paid in all eight lanes.
    set_input_delay {*}$outside -max [expr {0.50 * $acq_period}] $data_inputs
    set_input_delay {*}$outside -min 20 $data_inputs
    set_output_delay {*}$outside -max [expr {0.50 * $acq_period}] $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
    # scan ports carry data only in shift, which gives them their budget; here they take 10% of the cycle
    set_input_delay {*}$outside -max [expr {0.10 * $acq_period}] $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max [expr {0.10 * $acq_period}] $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# asynchronous inputs
# rate_sel and acq_rst_n only reach two-flop synchronisers and the reset pins behind them, so their wires are
# bounded by one clk_w period and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rate_sel acq_rst_n}]
set_false_path -hold -from [get_ports {rate_sel acq_rst_n}]

# asynchronous outputs
# clk_sel_w and clk_sel_n are the mux's enables, which the top takes through synchronisers of its own
set_max_delay 1000 -ignore_clock_latency -to [get_ports {clk_sel_w clk_sel_n}]
set_false_path -hold -to [get_ports {clk_sel_w clk_sel_n}]

# clock mux handover
# each side sees the other side's enable only through a two-flop synchroniser in its own domain, so the
# crossing needs a bounded wire and no hold check; no clock groups, which would drop the bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_n]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_w]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
