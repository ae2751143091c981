r21: make signoff from a fresh clone, after the tracker rework
==============================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit c099c24 with an empty ``build/`` link. That commit holds the
tracker rework and the ECO of r20, the decoy case (c1) and the bench that
plays up to eight cases a run. The whole run took 7,564 s, the top's
sign-off run 5,744 s of it. ``--record`` renewed ``runs/signoff.csv``.

The summary::

    lane-layout        pass     149 s
    top-layout         pass    1376 s
    lane               pass    1671 s
    flat-timing        FAIL      53 s
    clock-check        pass     281 s
    cell-mix           pass      14 s
    cell-mix-bad       pass       3 s
    sims               pass      38 s
    sims-bad           pass      34 s
    check-floorplan    pass      32 s
    handoff            pass     204 s
    handoff-check      pass      58 s
    handoff-check-bad  pass      32 s
    power-n            pass     481 s
    top                FAIL    5744 s
    total              FAIL    7564 s

The verdicts::

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults, record
        fail bench/runs: 13 runs (at most 12)

Two things failed:

* The top's design check, on the number of bench runs. The decoy case had a
  run of its own, the thirteenth. It now closes the review run (commit
  afc6e55), which passes on the RTL and fails on the copy with lane 2's
  ``Cb`` reloading (``attempt_cb_record.rst``).
* Flat timing, at its first mode and corner: W at SS missed setup by 14.9 ps
  on the sample inputs. A run of the flat script on this layout in shift at
  SS, made after the release run, also missed hold by 3.3 ps on
  ``est_rdata[1]``. r22 gives the cause and the ECO change that met W.

Every other check passed: the top's checks of slack, electrical rules, IR
drop, DRC, LVS, equivalence, mutants and coverage among them, and every
other own script. The floorplan script found the top's chains at 1,986 and
1,985 flops (limit 2,000).

==========  ==================  ==================
Mode        Lane setup / hold   Top setup / hold
==========  ==================  ==================
w           +42.3 / +10.0 ps    +6.2 / +13.3 ps
n           +354.2 / +8.8 ps    +215.0 / +13.3 ps
mux         +42.3 / +13.5 ps    +6.2 / +13.3 ps
shift       +411.3 / +13.5 ps   +208.8 / +13.3 ps
capture     +411.3 / +13.5 ps   +208.8 / +13.3 ps
==========  ==================  ==================

Setup is at SS and hold at FF, from the sign-off reports.

==========================  ===================  ======================
Figure                      Lane                 Top
==========================  ===================  ======================
die                         4,508.3 um2 (goal    67,500 um2 (goal
                            4,510)               67,500)
synthesized cells           13,623               27,569
static drop VDD / VSS       0.25% / 0.24%        1.05% / 1.41%
power at TT (estimate)      11.16 mW (W)         168.4 mW in W, 150.7 mW
                                                 in N
mutants                     30 of 30, 20 of 20   28 of 30, 19 of 20
coverage, lines / branches  100% / 100%          98.8% / 98.6%
DRC and LVS                 clean                clean
report latency (bench)      21 cycles            21 cycles
estimate latency (bench)    2,654 cycles         2,654 cycles
==========================  ===================  ======================

The top's drop now counts the lanes' power (168.4 mW in all), and its worst
points are at the twiddle memory (VDD, 1.05%) and at lane 2 (VSS, 1.41%).
With the lane's own drop the sums are 1.30% on VDD and 1.65% on VSS, against
3% a rail.

The clock check at SS gave 12.4 ps of skew in a lane and 88.6 ps across
lanes and top in both W and N (limits 80 and 100), and an insertion of
495.6 ps in W and 494.7 ps in N (267.9 and 268.3 ps at FF). ``scan_clk``
had 466.1 ps and 93.0 ps across, for information. The spread across lanes
and top rose from 71.2 ps in r18, because the top's earliest registers now
sit at 407 ps against the lanes' 445 to 461 ps.

The top's mutant survivors are 16 and 26 of the whole draw and 110 of the
control draw, the three argued in the specification, section Verification.
The mutant with lane 2's ``pk_cb_i`` load condition stuck at 1 was drawn
again as 93 and caught by the decoy run.
