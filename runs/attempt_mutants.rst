Surviving mutants of the top
============================

The mutant check of r16 caught 28 of 30 mutants drawn over all modules and 19
of 20 in control logic. Its table lists three survivors::

    16,all,survived,,"rtl/acq_perbin.sv:38: u_estimator.u_perbin.turned_real_wide[8]
        inverted in 'value > 19'sd32767' ... (Yosys's $gt, pin A, bit 8 of 19)"
    26,all,survived,,rtl/acq_reset_sync.sv:11: u_lane2.u_clk_mux.clk_acq inverted
        at pin CLK of u_lane2.u_rst_sync.u_first
    108,control,survived,,"rtl/acq_fft.sv:297: u_estimator.u_fft.lead_bin[8] stuck at 1
        in '(slot_valid[4] & slot_final[4]) | lead_high' ..."

We looked for an input sequence at the pins that shows each of them and found
none that the specification allows. Mutant 16 changes a bit that the compare
with 32767 never reads, so it is equivalent for every value. Mutant 26 lets
lane 2 leave reset one cycle before the top when ``acq_rst_n`` rises in the
first half of a ``clk_w`` period, and the top's ``ctl_clear`` after a reset
covers that cycle. Mutant 108 makes ``u_ref`` and ``u_twiddle`` read in cycles
whose data is never used, because ``lead_valid`` acts only as their read
enable. The case-by-case arguments are in the specification, section
Verification, and no test was added, since none could fail on these mutants.

To check the arguments, each mutant was applied to a scratch copy of
the RTL (not committed). Every copy was built with the sign-off's Verilator
command, with a trace of all output pins and probes of the lanes' resets and
the two macros' enables added to the bench, and all twelve runs were compared
with the unmutated copy. The 19-bit compare was also enumerated
over all values::

    values 524288 compare differs 0
    m26, workload_w:  PROBE 42.800 lane2 reset_n 1 lane1 reset_n 0 lane_clear 1
    m26, workload_w:  PROBE totals: reset apart 1, flush apart 0
    orig, workload_w: PROBE totals: u_ref enabled 1025, u_twiddle enabled 6199
    m108, workload_w: PROBE totals: u_ref enabled 42020, u_twiddle enabled 6430

======  ============  ==============  =============================================
Mutant  Runs passed   Pin traces      Inside the design
======  ============  ==============  =============================================
16      12 of 12      identical       nothing differs
26      12 of 12      identical       lane 2 out of reset a cycle early in 10 runs,
                                      ``flush`` never differs from lane 1's
108     12 of 12      identical       ``u_ref`` enabled in 28,361 to 60,544 cycles
                                      a run instead of 513 to 2,305
======  ============  ==============  =============================================

The same comparison does see a change that matters. A copy without the
low-bin term (``lead_valid = lead_high``) fails ``workload_w`` and ``dr8``, and
its pin trace parts from the unmutated one at the first estimate::

    equalizer at 33148.300 ns: estimate 0 bin 0 is 00000000, expected 05bafe09

=========================  ==========  ====================
Figure                     r16         now
=========================  ==========  ====================
mutants, all modules       28 of 30    28 of 30, 2 argued
mutants, control logic     19 of 20    19 of 20, 1 argued
survivors without answer   3           0
bench runs                 12          12, unchanged
=========================  ==========  ====================

The unmutated worktree passed ``signoff run -j 4 signoff/acq_top.toml --only
design,bench,coverage``, its twelve runs taking 18.1 s together::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        18 of 18 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 157 s
    SIGNOFF PARTIAL acq_top (not signed off): 3 passed; not run: lock, mutants, ...

The whole mutant check (``--only mutants``, over an hour) was not run again.
Neither the RTL nor the bench changed, so its draw and verdicts are those of
r16. Gate-level
simulation and the other sign-off checks were not run either.
