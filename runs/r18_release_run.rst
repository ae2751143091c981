r18: make signoff from a fresh clone
====================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit ffcee59 with an empty ``build/`` link. It rebuilt both
levels from synthesis, ran the sign-off command whole on each level, and
ran every own check on the same layouts. ``--record`` renewed
``runs/signoff.csv``, because the RTL changes of r17 had moved the recorded
figures (an earlier run of the lane without it failed only its record
check, on wire length, 76,023 um against 72,906). The whole run took
8,189 s, the top's sign-off run 5,827 s of it.

The summary::

    lane-layout        pass     162 s
    top-layout         pass    1564 s
    lane               pass    2199 s
    flat-timing        pass     365 s
    clock-check        pass     251 s
    cell-mix           pass      13 s
    cell-mix-bad       pass       2 s
    sims               pass      26 s
    sims-bad           FAIL      13 s
    check-floorplan    FAIL      25 s
    handoff            pass     180 s
    handoff-check      pass      46 s
    handoff-check-bad  pass      24 s
    power-n            pass     440 s
    top                FAIL    5827 s
    total              FAIL    8189 s

The verdicts::

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
        fail drop/VDD: 2.3097 % (at most 2), 16.2 mV at clkbuf_2_0_0__05955_ (48.978, 94.77)

Three things failed:

* The top's static drop on VDD, 2.31% against its 2%, at a clock buffer at
  the west end of a row east of the register files. r19 gives the cause and
  the denser M5 straps that follow.
* The floorplan check, on the top's two scan chains of 2,043 flops each
  against 2,000 (``FAIL chain length: longest 2043 flops, limit 2000``).
  The turn products of the new end marker added 206 flops to the tracker
  and the gap close 8, while the arbiter lost the 72 of the block lag, so
  the top now has 4,086 scan flops for its two chains. No fix was made in
  this run's session.
* The scan simulation's bad case: its swap fault took two flops that now
  lie on one chain, which closed a loop that the tracer refused before any
  simulation ran, not the wrong bits that the case expects. The fault now
  takes flops on two chains, and ``make sims-bad`` passes on the same
  layout (commit 80576d0).

Everything else passed. The figures, at SS for setup and FF for hold:

==========  ==================  ==================
Mode        Lane setup / hold   Top setup / hold
==========  ==================  ==================
w           +42.3 / +10.0 ps    +33.0 / +14.1 ps
n           +354.2 / +8.8 ps    +261.8 / +14.1 ps
mux         +42.3 / +13.5 ps    +33.0 / +14.1 ps
shift       +411.3 / +13.5 ps   +275.8 / +14.1 ps
capture     +411.3 / +13.5 ps   +275.8 / +14.1 ps
==========  ==================  ==================

==========================  ===================  ======================
Figure                      Lane                 Top
==========================  ===================  ======================
die                         4,508.3 um2 (goal    67,500 um2 (goal
                            4,510)               67,500)
synthesized cells           13,623               26,094
utilisation                 62.6%                70.3%, macros included
static drop VDD / VSS       0.25% / 0.24%        2.31% / 1.60%
power at TT                 11.16 mW (W)         168.1 mW in W, 150.5 mW
                                                 in N
mutants                     30 of 30, 20 of 20   28 of 30, 18 of 20
coverage, lines / branches  100% / 100%          98.8% / 98.6%
DRC and LVS                 clean                clean
report latency (bench)      22 cycles at most    22 cycles at most
==========================  ===================  ======================

Flat timing met in every mode and corner (worst setup +6.3 ps in W at SS,
worst hold +2.0 ps in shift and capture at FF). The clock check gave
12.4 ps of skew in a lane, 71.2 ps across lanes and top, and an insertion
of 476.6 ps in W and 487.4 ps in N at SS (264.7 and 270.3 ps at FF), with
``scan_clk`` at 466.5 ps for information. The hand-off views of both levels
were written and read back, and the read-back check failed on its broken
copy as it should. The reset and mode-switch simulations passed in both
modes on the RTL and the netlists.

The top's mutant survivors are 16 and 26 of the whole draw and 93 and 110
of the control draw, with 105 set aside by the sign-off command. 16, 26
and 110 (108 in the earlier draw) are argued in the specification, section
Verification. 93 is new: lane 2's ``pk_cb_i`` load condition
(``!flush && end_stage[8]``) stuck at 1. The lane's own bench catches the
same mutant in its lane, and the top's bench does not, so it needs a better
test at the top; none was written in this run's session.
