Surviving mutants of the top, release 1.1
=========================================

The release run's mutant draw for release 1.1 left three survivors at the
top, after mutant 107 had been set aside by the sign-off's own rule and
drawn again::

    17   all      rtl/acq_perbin.sv:38: u_estimator.u_perbin.turned_real_wide[8]
                  inverted in 'value > 19'sd32767'
    26   all      rtl/acq_reset_sync.sv:11: u_lane2.u_clk_mux.clk_acq inverted
                  at pin CLK of u_lane2.u_rst_sync.u_first
    106  control  rtl/acq_tracker.sv:447: u_control.u_tracker.capture_start inverted
                  as the condition of 'cap_fs <= {step1_vector, step1_lane} + 19'd1;',
                  in the logic of u_control.u_tracker.cap_fs

Mutants 17 and 26 make the same changes as mutants 16 and 26 of release 1.0,
at the same lines, and ``acq_perbin.sv`` and ``acq_reset_sync.sv`` have not
changed since. Mutant 110 of release 1.0 (``lead_valid`` stuck at 1) is not
in this draw.

Mutant 106
----------

The tracker loads ``cap_fs`` from the step-1 fields of the result that it
decides, in the cycle of ``capture_start``, and the capture reads ``cap_fs``
only with ``cap_arm`` in the cycle after. The mutant loads it in every other
cycle and holds it in that one. At ``cap_arm`` it therefore holds the step-1
fields of the cycle before ``capture_start``. A result that enters the
tracker in cycle ``t`` loads the step-1 fields at ``t+1`` and is decided at
``t+2``, so the two copies differ only if another result enters at ``t+1``.

The tracker's comment says results come at least two cycles apart, and
the claim holds back through the control. The lane records and the arbiter's
record follow each ``ctl_block_end`` by a fixed number of cycles, and a
block's result enters the tracker a cycle after its record, so block results
are never closer than block ends. After a block that ends with its vector
the next end is at least two vectors later, and a gap close ends no block in
the cycle after it, because the held-back vector then joins the tail. The
only block ends one cycle apart come from a gap of exactly three cycles that
closes the block open at detection, when the aligned end is two vectors
after it. The tail then takes two vectors, and the aligned block of one
vector ends in the next cycle. That tail belongs to a discarded block, so
its result is dropped and never reaches the tracker. A tail that is taken
enters one cycle after its split block's decision, at least three cycles
after that block's result, and the next block ends at least five vectors
after the tail. The closest results are therefore two cycles apart, a
discarded block and an aligned block of two vectors, and the discarded one
is never a hit. No input, whether gaps, rate switches, resets, clears, APB
writes or a loss exit, brings a second result into cycle ``t+1``.

What was run
------------

Each mutant was applied to a scratch copy of the RTL under ``build/`` (not
committed), and all twelve runs of ``design.json`` were played in the
simulator on it and on an unmutated copy. A module bound into ``acq_top``
wrote every change of every output pin to a file, and the files were compared
whole. For mutant 106 a probe bound into ``acq_tracker`` kept the original
and the mutated ``cap_fs`` side by side, and counted results in consecutive
cycles, ``capture_start`` cycles whose step-1 fields had just changed, and
``cap_arm`` cycles with the two values apart. Mutant 26's copy gave lane 2 a
module of its own with the inverted clock, and a probe compared its reset
and ``flush`` with lane 1's. The 19-bit compare of mutant 17 was enumerated
over all values::

    values 524288 compare differs 0
    orig, workload_w: PROBE totals: results 1198, back to back 0, spacing 1:0 2:1 3:0 4:0 5:0 6:0 7:0 8+:1196
    orig, workload_w: PROBE totals: capture_start 3, step1 moved at it 0; cap_arm 3, original and mutant apart 0
    m106, workload_w: PROBE totals: cycles with cap_fs off the original 9661, off the mutant 0
    m26, workload_w:  PROBE 42.800 lane2 reset_n 1 lane1 reset_n 0 lane_clear 1
    m26, workload_w:  PROBE totals: reset apart 1, flush apart 0

The mutated ``cap_fs`` differed from the original in 245,094 cycles of the
twelve runs, and in none of the 53 ``cap_arm`` cycles. The tracker took
17,634 results, 27 of them two cycles after the one before and none after
one cycle.

======  ============  ==============  =============================================
Mutant  Runs passed   Pin traces      Inside the design
======  ============  ==============  =============================================
17      12 of 12      identical       nothing differs
26      12 of 12      identical       lane 2 out of reset a cycle early in 10 runs,
                                      ``flush`` never differs from lane 1's
106     12 of 12      identical       ``cap_fs`` differs in 245,094 cycles, in none
                                      of the 53 with ``cap_arm``, and no results
                                      come in consecutive cycles
======  ============  ==============  =============================================

The twelve runs hold few gaps, so copies of the cases were also played with
random gaps in ``smp_valid``, on the mutated and the unmutated copy. A gap
was put before each valid vector with a probability of 3, 8 or 25 percent,
of 1 to 16 cycles and a third of them of 3 cycles. Further copies had a gap
of exactly three cycles before every vector, or before half of them at
random. Each of 23 draws played the sixteen cases in their own runs, and
``rate_switch``, ``reset_acq`` and ``apb`` on them, 437 runs in all. The
bench fails them, because its expected reports no longer match the lines, so
only the probe and the pins count here. All 437 pin traces (5,272,425
events) were identical. Of 302,664 results none came one cycle after the one
before, and none of the 893 ``cap_arm`` cycles saw the two values apart.
Seven block ends came one cycle after a tail, each in the case above, and in
the three that were traced the tail was dropped::

    PROBE 30753.350 ns: block ends one cycle apart, before: tail 1 close 0, now: end 1 tail 0, vector 129, next_end 129, pending 0, tail_long 0
    PROBE 30767.750 ns: result 1 take 0 drop 0, state 1, awaiting 1, head aligned 0
    PROBE 30770.950 ns: result 0 take 0 drop 1, state 1, awaiting 1, head aligned 1
    PROBE 30772.550 ns: result 1 take 0 drop 0, state 1, awaiting 1, head aligned 1

No test was added, because none can fail on these mutants.

Mutant 110 on release 1.1
-------------------------

The memory check still applies mutant 110 of release 1.0.
``make sim-memories`` passed every run, with ``u_ref`` enabled in 512 to
2,304 cycles a run, and ``make sim-memories-bad`` passed, its ``dr8`` run
failing as intended::

    memory check at 48.800 ns: u_ref read before any FFT
    memories enabled in cycles: u_data0 1482, u_data1 1482, u_data2 1482, u_data3 1482, u_ref 37739, u_twiddle 2183, u_est0 0, u_est1 4654

With the mutant applied to all twelve runs, every bench passed, every memory
check failed, and ``u_ref`` was enabled in 30,426 to 65,086 cycles, the same
range as on release 1.0.

Not run
-------

The sign-off's mutant check was not run again. Its draw and verdicts are the
release run's. Neither was the sign-off's own bench, gate-level simulation
or any layout step. The random-gap copies are not testbench cases and stay
out of the repository. In the RTL the scan outputs are tied low, and the
chains are stitched in the layout. In a scan capture cycle a netlist with
mutant 106 would load another ``cap_fs`` into its chain, as any change to a
flop's input would, but no simulation here checks captured values.
