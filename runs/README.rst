Runs
====

Each run that decided something has a record beside this table. Slack is
the worst of the stage's own timing report at SS with 5% derate and the
clock uncertainty; hold before the clock tree is an estimate with ideal
clocks. Cell counts leave out taps.

===  =====  ==============  ============  =========  =======  ========  ====  =============  ============================
Run  Level  Stage reached   WNS W / N ps  TNS W / N  Hold ps  Overflow  DRC   Cell area um2  Record
===  =====  ==============  ============  =========  =======  ========  ====  =============  ============================
r01  lane   synthesis       -53 / n.r.    n.r.       n.r.     n.r.      n.r.  2,152          `r01_first_synthesis.rst`_
r02  lane   placement       +45.5 / +420  0 / 0      -4.6     n.r.      n.r.  2,477          `r02_lane_placement.rst`_
r03  top    placement       +2.2 / +208   0 / 0      -7.0     n.r.      n.r.  44,776 (1)     `r03_top_placement.rst`_
r04  both   early sign-off  n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r04_early_signoff.rst`_
r05  top    bench, mutants  n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r05_bench_and_mutants.rst`_
r06  lane   GDS             +34.2 / n.r.  0 / n.r.   +12.4    0         0     2,618          `r06_lane_route.rst`_
r07  lane   sign-off        +39.4 / +327  0 / 0 (2)  +11.6    0         0     2,618          `r07_lane_signoff.rst`_
r08  top    clock tree      +28.0 / +338  0 / 0      +15.0    n.r.      n.r.  45,000 (1)     `r08_top_clock_trunk.rst`_
r09  top    GDS             +33.2 / +203  0 / 0      +10.8    3 (3)     0     45,248 (1)     `r09_top_route.rst`_
r10  top    sign-off        +43.6 / +320  0 / 0      +4.3     n.r.      0     45,420 (1)     `r10_top_signoff.rst`_
r11  lane   sign-off PASS   +42.4 / +365  0 / 0      +13.8    0         0     2,593          `r11_lane_signoff_pass.rst`_
r12  both   clean CI        n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r12_clean_ci.rst`_
r13  top    sign-off FAIL   +9.8 / +322   0 / 0 (4)  +13.8    n.r.      0     45,078 (1)     `r13_top_whole_signoff.rst`_
r14  lane   sign-off PASS   +41.5 / +355  0 / 0      +11.2    0         0     2,604          `r14_lane_signoff_frozen.rst`_
r15  top    grid and IR     +10.1 / +313  0 / 0      +10.9    n.r.      0     n.r.           `r15_top_grid.rst`_
r16  top    sign-off PASS   +22.7 / +268  0 / 0      +2.3     n.r.      0     44,934 (1)     `r16_top_final.rst`_
g1   both   bench           n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_gap_1.rst`_
g2   both   bench, mutants  n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_gap_2.rst`_
f1   top    model only      n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_flip_1.rst`_
f2   top    bench           n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_flip_2.rst`_
f3   top    coverage        n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_flip_3.rst`_
m1   top    mutants         n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_mutants.rst`_
r17  both   GDS, slack      +29.8 / +236  0 / 0      +14.3    n.r.      0     n.r.           `r17_merged_layout.rst`_
r18  both   make signoff    +33.0 / +262  0 / 0      +14.1    n.r.      0     6,081 (5)      `r18_release_run.rst`_
r19  top    grid and IR     +9.0 / +273   0 / 0      +11.6    n.r.      0     n.r.           `r19_top_m5_straps.rst`_
c1   top    bench, mutant   n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_cb_record.rst`_
r20  top    GDS, ECO        +2.7 / +189   0 / 0      +14.1    n.r.      0     n.r.           `r20_top_chains.rst`_
r21  both   make signoff    +6.2 / +215   0 / 0      +13.3    n.r.      0     n.r.           `r21_release_run.rst`_
r22  top    ECO, flat       +9.7 / +189   0 / 0      +14.1    n.r.      0     n.r.           `r22_eco_window.rst`_
r23  top    ECO, flat       +10.1 / +189  0 / 0      +14.1    n.r.      0     n.r.           `r23_output_hold.rst`_
r24  both   make signoff    +10.1 / +215  0 / 0      +13.3    n.r.      0     n.r.           `r24_release_run.rst`_
s1   top    bench, ECO      -156 / n.r.   n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_step_1.rst`_
s2   top    bench           n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_step_2.rst`_
r25  top    placement       +15.7 / n.r.  n.r.       n.r.     n.r.      n.r.  n.r.           `r25_synthesis_draws.rst`_
r26  both   make signoff    +6.9 / +257   0 / 0      +14.0    n.r.      0     n.r.           `r26_release_run.rst`_
r27  top    ECO, flat       +0.3 / +219   0 / 0      +14.4    n.r.      0     n.r.           `r27_eco_inputs.rst`_
r28  both   make signoff    +4.8 / +255   0 / 0      +14.0    n.r.      0     n.r.           `r28_release_run.rst`_
m2   top    mutants         n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `attempt_mutants_1_1.rst`_
r29  both   added cells     n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r29_added_cells.rst`_
r30  top    ECO (e5)        +16.8 / +235  0 / 0      +9.9     n.r.      0     n.r.           `r30_clock_and_hold.rst`_
r31  both   make signoff    +27.6 / +250  0 / 0      +9.1     n.r.      0     6,103 (5)      `r31_release_run.rst`_
r32  top    placement       +31.5 / +344  0 / 0      -7.1     n.r.      n.r.  44,467 (1)     `r32_frequency_start.rst`_
r33  top    placement       +48.4 / +451  0 / 0      -7.1     n.r.      n.r.  44,747 (1)     `r33_block_rule.rst`_
r34  both   make signoff    +28.6 / n.r.  n.r.       +9.6     n.r.      n.r.  n.r.           `r34_release_attempt.rst`_
r35  both   make signoff    +4.0 / +302   0 / 0      +9.5     n.r.      n.r.  n.r.           `r35_release_attempt.rst`_
r36  top    placement       +42.8 / +333  0 / 0      -7.0     n.r.      n.r.  44,799 (1)     `r36_turn_two_cycles.rst`_
r37  both   make signoff    +39.1 / +301  0 / 0      +9.8     n.r.      0     6,092 (5)      `r37_release_run.rst`_
r38  top    bench           n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r38_fault_cases.rst`_
r39  top    model sweeps    n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r39_model_sweeps.rst`_
r40  top    placement       +18.9 / +384  0 / 0      -7.0     n.r.      n.r.  44,861 (1)     `r40_mends_1_4.rst`_
r41  both   make signoff    +46.1 / +137  0 / 0      +9.8     n.r.      n.r.  n.r.           `r41_release_attempt.rst`_
r42  both   make signoff    +35.9 / +192  0 / 0      +9.8     n.r.      n.r.  n.r.           `r42_release_attempt.rst`_
r43  both   make signoff    +37.3 / +332  0 / 0      +9.8     n.r.      0     6,251 (5)      `r43_release_run.rst`_
r44  top    bench, mutants  n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r44_mutants_1_4.rst`_
r45  top    placement       +22.3 / n.r.  0 / n.r.   -7.1     n.r.      n.r.  n.r.           `r45_draws_1_4.rst`_
r46  top    placement       +50.2 / +333  0 / 0      -7.1     n.r.      n.r.  44,923 (1)     `r46_faults_1_5.rst`_
r47  top    bench, sweep    n.r.          n.r.       n.r.     n.r.      n.r.  n.r.           `r47_review_1_5.rst`_
r48  both   make signoff    +39.2 / +340  0 / 0      +9.4     n.r.      0     6,116 (5)      `r48_release_run.rst`_
r49  top    ECO, sweeps     +23.5 / +272  0 / 0      +10.2    n.r.      0     n.r.           `r49_faults_1_6.rst`_
r50  both   make signoff    +28.2 / +291  0 / 0      +10.1    n.r.      0     n.r.           `r50_release_attempt.rst`_
r51  both   make signoff    +40.6 / +255  0 / 0      +9.5     n.r.      0     6,307 (5)      `r51_release_run.rst`_
r52  top    ECO, sweeps     +23.7 / +259  0 / 0      +10.3    n.r.      0     n.r.           `r52_fault_1_7.rst`_
r53  both   make signoff    +27.6 / +284  0 / 0      +10.2    n.r.      0     6,443 (5)      `r53_release_run.rst`_
===  =====  ==============  ============  =========  =======  ========  ====  =============  ============================

(1) The top's figure is the placement area of all instances, macros and lanes
included.

(2) In modes W and N. Scan shift and capture miss setup and recovery by over
3 ns on ``acq_rst_n``, a fault of the constraints (r07).

(3) Edges over capacity after the first global route of the top. The
reroutes of its repairs left a few more, which detailed routing cleared.

(4) Modes W and N. Mode mux missed setup by 193 ps, on a fault of the
constraints (r13).

(5) The top's own cells, from the sign-off run; its slack is the sign-off
command's, and r19's the flow's after the ECO stage.

From r06 on, slack is on extracted wires at SS (setup) and FF (hold). r06
gives the flow's own timing, which does not time mode N, and r07 the sign-off's.

n.r. means the stage does not report the figure. Overflow is that of the
global route, and DRC counts the router's violations.

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_lane_placement.rst: r02_lane_placement.rst
.. _r03_top_placement.rst: r03_top_placement.rst
.. _r04_early_signoff.rst: r04_early_signoff.rst
.. _r05_bench_and_mutants.rst: r05_bench_and_mutants.rst
.. _r06_lane_route.rst: r06_lane_route.rst
.. _r07_lane_signoff.rst: r07_lane_signoff.rst
.. _r08_top_clock_trunk.rst: r08_top_clock_trunk.rst
.. _r09_top_route.rst: r09_top_route.rst
.. _r11_lane_signoff_pass.rst: r11_lane_signoff_pass.rst
.. _r12_clean_ci.rst: r12_clean_ci.rst
.. _r10_top_signoff.rst: r10_top_signoff.rst
.. _r13_top_whole_signoff.rst: r13_top_whole_signoff.rst
.. _r14_lane_signoff_frozen.rst: r14_lane_signoff_frozen.rst
.. _r15_top_grid.rst: r15_top_grid.rst
.. _r16_top_final.rst: r16_top_final.rst
.. _attempt_gap_1.rst: attempt_gap_1.rst
.. _attempt_gap_2.rst: attempt_gap_2.rst
.. _attempt_flip_1.rst: attempt_flip_1.rst
.. _attempt_flip_2.rst: attempt_flip_2.rst
.. _attempt_flip_3.rst: attempt_flip_3.rst
.. _attempt_mutants.rst: attempt_mutants.rst
.. _r17_merged_layout.rst: r17_merged_layout.rst
.. _r18_release_run.rst: r18_release_run.rst
.. _r19_top_m5_straps.rst: r19_top_m5_straps.rst
.. _attempt_cb_record.rst: attempt_cb_record.rst
.. _r20_top_chains.rst: r20_top_chains.rst
.. _r21_release_run.rst: r21_release_run.rst
.. _r22_eco_window.rst: r22_eco_window.rst
.. _r23_output_hold.rst: r23_output_hold.rst
.. _r24_release_run.rst: r24_release_run.rst
.. _attempt_step_1.rst: attempt_step_1.rst
.. _attempt_step_2.rst: attempt_step_2.rst
.. _r25_synthesis_draws.rst: r25_synthesis_draws.rst
.. _r26_release_run.rst: r26_release_run.rst
.. _r27_eco_inputs.rst: r27_eco_inputs.rst
.. _r28_release_run.rst: r28_release_run.rst
.. _attempt_mutants_1_1.rst: attempt_mutants_1_1.rst
.. _r29_added_cells.rst: r29_added_cells.rst
.. _r30_clock_and_hold.rst: r30_clock_and_hold.rst
.. _r31_release_run.rst: r31_release_run.rst
.. _r32_frequency_start.rst: r32_frequency_start.rst
.. _r33_block_rule.rst: r33_block_rule.rst
.. _r34_release_attempt.rst: r34_release_attempt.rst
.. _r35_release_attempt.rst: r35_release_attempt.rst
.. _r36_turn_two_cycles.rst: r36_turn_two_cycles.rst
.. _r37_release_run.rst: r37_release_run.rst
.. _r38_fault_cases.rst: r38_fault_cases.rst
.. _r39_model_sweeps.rst: r39_model_sweeps.rst
.. _r40_mends_1_4.rst: r40_mends_1_4.rst
.. _r41_release_attempt.rst: r41_release_attempt.rst
.. _r42_release_attempt.rst: r42_release_attempt.rst
.. _r43_release_run.rst: r43_release_run.rst
.. _r44_mutants_1_4.rst: r44_mutants_1_4.rst
.. _r45_draws_1_4.rst: r45_draws_1_4.rst
.. _r46_faults_1_5.rst: r46_faults_1_5.rst
.. _r47_review_1_5.rst: r47_review_1_5.rst
.. _r48_release_run.rst: r48_release_run.rst
.. _r49_faults_1_6.rst: r49_faults_1_6.rst
.. _r50_release_attempt.rst: r50_release_attempt.rst
.. _r51_release_run.rst: r51_release_run.rst
.. _r52_fault_1_7.rst: r52_fault_1_7.rst
.. _r53_release_run.rst: r53_release_run.rst
