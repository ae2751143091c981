r30: the fixes of r29, tried at placement, global route and the ECO
=====================================================================

Every trial below started from the top's synthesis at the tool's default draw
(seed 0, no draw setting) and the lane re-hardened with its new input budget,
unless a line says otherwise. Each ran in a build folder of its own, with 2 to
8 threads, from the commit of the day's flow changes. Figures are the flow's
own timing at SS (setup) and FF (hold) with the stages' margins, and the cell
counts are those of the stage's DEF.

Lane
----

The lane's data inputs now change at least 20 ps after the lane's clock (input
delay ``-min 20``), which the top's broadcast registers give with 44.6 ps to
spare in r28, and its hold repair keeps 10 ps of margin in place of 15. The
re-hardened lane added 441 hold buffers in place of 741: the 178 on its data
inputs fell to 7, and its scan chains keep 420. Its routed W setup in the flow
is +35.9 ps, hold +10.3 ps at FF, and its LEF is unchanged.

Placement
---------

At the placement settings of r28 (density 0.45, the platform's mean wire of
32 ohm/um), draw 0 missed W by 285 ps after repair (r29). Runs e2a to e2h
placed the same netlist at other densities and wire estimates:

=====  =======  ==================  ===============  ==================
Run    Density  Signal wires as     Repair's W       Repair buffers
=====  =======  ==================  ===============  ==================
r29    0.45     platform mean       -298.6 ps        14,236
e2a    0.65     platform mean       +24.8 ps         13,145
e2b    0.45     mean, timed GP      +10.6 ps         16,787
e2c    0.65     M4, timed GP        +24.4 ps         14,029
e2d    0.65     M4                  +40.3 ps         11,939
e2e    0.75     M4                  +22.0 ps         10,696
e2f    0.65     M5                  +48.6 ps         11,308
e2g    0.65     M6                  +54.8 ps         10,256
e2h    0.75     M5                  +26.6 ps         11,313
=====  =======  ==================  ===============  ==================

"Timed GP" is a timing-driven global placement. Density 0.65 keeps the
control's logic together. The long wires of the top are routed on M4 to M7,
so M5 (19 ohm/um) is taken for them, not M6, whose 12 ohm/um would hold only
for the horizontal runs. e2f's settings went into the flow.

Draws
-----

The same settings with the synthesis at draws 1 to 3 (``SYNTH_SEED``, each
synthesized and placed with 2 threads):

=====  ======  =============  ============  ======================================
Draw   Cells   Repair's W     Timer's W     Worst endpoint
=====  ======  =============  ============  ======================================
0      27,614  +48.6 ps       met           ``u_control.u_tracker.step1_comparable``
1      27,033  -8.8 ps        met           ``u_control.u_tracker.step2_flip``
2      27,579  -60.8 ps       -43.0 ps      ``u_control.u_frequency.x[15]``
3      27,979  -14.1 ps       -3.1 ps       ``u_control.u_frequency.x[15]``
=====  ======  =============  ============  ======================================

"Repair's W" is the last row of the placement repair's table, which reads
wires a little worse than the timer; the timer names the worst path only where
it misses. The placement table above gives the repair's figure too (r29's
-285.1 ps is the timer's, where the repair read -298.6 ps).

The density took away the 285 ps swing, but the draws still part by some 90
ps, so W's margin still rests on the draw. At draw 2 the worst path runs from
``u_control.discarded`` through the frequency unit's input select, the half
turn for the left half plane and its first two rotations, 26 gates in one
cycle (logic 697 ps, buffers 146 ps, wire 61 ps over 20 um), and the per-bin
pass, the FFT's butterfly, the phase unit and the tracker follow within 50 ps.
Two further attempts at the draws:

=================================  ======================  ======================
Attempt                            Draw 0                  Draw 2
=================================  ======================  ======================
as e2f                             +48.6 ps, 11,308 rep.   -43.0 ps (timer),
                                                           11,748 rep.
super-low Vt cells offered         +40.9 ps, 10,713 rep.,  -43.0 ps (timer), no
                                   6,485 SLVT cells, all   SLVT cell taken
                                   from synthesis          by repair
repair's price of 1% of the        +30.0 ps, 11,594 rep.   -32.5 ps (timer),
period raised to 10% of area                               12,032 rep.
=================================  ======================  ======================

At draw 0 the super-low Vt cells were offered to synthesis as well, which put
them on a fifth of the cells; at draw 2 they were offered to placement's
repair alone, which took none. Neither attempt moved draw 2's worst path,
which is logic that sizing cannot shorten, and both were left out of the
flow.

Tree, global route and ECO
--------------------------

Runs e3 to e6 took draw 0 through the rest of the flow with the fixes of r29,
one step at a time (e3 and e4 with 8 and 7 threads, e5 with 7, e6 with 8). The
ECO stage of each first balances the clocks on the extracted wires, then
removes spare hold buffers in passes, then repairs setup and hold with its
margins. Figures are the flow's at the end of the ECO, with the routed
database clean in the router's check.

=====  ====================================  ======  =======  =====  ======  ======  =======
Run    Change over the run above             Hold,   Removed  Hold,  W, SS   Hold,   Repair
                                             groute  in ECO   final          FF      buffers
=====  ====================================  ======  =======  =====  ======  ======  =======
r28    release 1.1                           5,858   504      5,585  +0.3    +14.4   12,842
e3     balance of the trunk branches at      4,284   1,869    3,177  +12.5   +13.5   11,729
       global route and in the ECO, hold
       buffers out in passes over all of
       them, placement of e2f
e4     memories measured at their own clock  4,494   2,457    2,710  +2.5    +12.0   12,657
       pin and moved to the registers' mean
e4b    e4's route, ECO with the gates'       4,494   2,770    2,410  +2.3    +10.0   12,657
       branches balanced as well
e5     hold repaired before routing only     3,430   1,642    2,348  +16.8   +9.9    11,565
       where it fails; branches balanced at
       global route too
e6     e5 with the delay cells HB*xp67       2,534   1,333    2,181  +15.9   +7.1    12,483
       free for repair
=====  ====================================  ======  =======  =====  ======  ======  =======

Two earlier tries decided settings without reaching the end. A first top
run with a tree skew bound of 20 ps (in place of r28's 60) built a register
tree whose mean arrival at the tree stage was 514 ps, against 461 ps, so that
the lanes had to be padded to it, and it stopped when the memories' climb met
their dont-touch buffers. The bound is 40 ps from e3 on. e3's first ECO took
the spare hold buffers out one at a time, reading the slack again after each,
and removed about 24 a minute, so it was stopped after 13 minutes and the
passes replaced it.

r28's W is its ECO's, with the margins of the time. In e3 the memories had not
moved, because the climb measured at the buffer's input (the review's CR-1),
and the ECO's balance added 16 to 25 ps to the engine's branches of ``clk_w``,
``clk_n`` and ``scan_clk``, and 63 ps in three steps to ``scan_clk``'s branch
to the APB clock's mux. From e4 on the memories stand at 399.2 to 437.9 ps
against the registers' mean of 419.7 ps at the tree stage, and the hold
buffers at their pins and in their wrappers fell from 1,985 (r28) to 724 in e4
and 486 in e5.

Balancing the gates' branches (e4b) took 28.7 ps off the datapath gate's lead,
and the per-bin pass's W paths, which had crossed from the register tree with
up to 63 ps of skew, rose from +19 to +30 ps. The worst path stayed the
frequency unit's start (``u_control.u_frequency.y``, logic 666 ps, skew -18.2
ps). Repair before routing at no hold margin (e5) put 1,064 fewer hold buffers
in at global route, and the ECO's repair then found less to redo: 2,348 at the
end. The delay cells (e6) saved another 167 hold buffers, but repair had also
sized 1,480 of its setup buffers down to the smallest of them, which the
platform bars, and the lane with them ended with 511 hold cells in place of
441. They were left out.

e5's settings, with the ports' ECO margins raised from 20 to 25 ps as the
review of the change asked (CR-4), are those of the release run r31. In e5 the
top's remaining hold buffers stand on the scan chains (686), the sample inputs
(513, up to 7 in series, since their budget counts from the mean arrival and
pays the unshared tree's derate), the memories and their wrappers (486), APB
(457), arbitration (77), the estimate and report ports (55) and the lane
outputs (51).

Not run: any of e3 to e6 through sign-off, flat timing or the clock check. Their
figures are the flow's own.
