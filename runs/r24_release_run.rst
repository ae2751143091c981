r24: make signoff from a fresh clone, release 1.0
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit 0df47a1 with an empty ``build/`` link. That commit holds the
ECO's window for spare hold buffers (r22), the outputs' hold margin (r23),
the decoy case in the review run (c1), and the simulator's and synthesis's
option spellings moved into the tools folder. The whole run took 7,556 s,
the top's sign-off run 5,857 s of it. ``--record`` renewed
``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass     130 s
    top-layout         pass    1550 s
    lane               pass    1569 s
    flat-timing        pass     336 s
    clock-check        pass     251 s
    cell-mix           pass      15 s
    cell-mix-bad       pass       4 s
    sims               pass      46 s
    sims-bad           pass      30 s
    check-floorplan    pass      27 s
    handoff            pass     185 s
    handoff-check      pass      51 s
    handoff-check-bad  pass      33 s
    power-n            pass     456 s
    top                pass    5857 s
    total              pass    7556 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout of the top came out the same as on r22's database with r23's ECO:
493 of 913 spare hold buffers removed, 1,223 nets routed again, and the
flow's W setup at +10.1 ps. Synthesis gave the same counts as r21 (lane
13,623 cells, top 27,569).

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +10.0       +10.1       +13.3
n          +354.2      +8.8        +214.8      +13.3
mux        +42.3       +13.5       +10.1       +13.3
shift      +411.3      +13.5       +208.6      +13.3
capture    +411.3      +13.5       +208.6      +13.3
=========  ==========  ==========  ==========  ==========

The top's W setup went from +6.2 ps (r21) to +10.1 ps. Flat timing, with the
lanes' netlists and wires in place of their views, passed in every mode and
corner::

    flat: w SS setup 14.9 tns 0.0 hold 41.2 ps
    flat: n SS setup 72.4 tns 0.0 hold 41.2 ps
    flat: shift SS setup 72.4 tns 0.0 hold 41.2 ps
    flat: w FF setup 269.0 tns 0.0 hold 13.3 ps

Clocks
------

From the clock check, in ps:

==============================  ===========  ===========  ======================
Figure                          W            N            ``scan_clk`` (shift)
==============================  ===========  ===========  ======================
insertion at SS                 495.6        495.1        464.7
insertion at FF                 267.9        268.5        260.0
skew in a lane, SS and FF       12.4, 8.7    12.4, 8.7    12.4, 8.7
skew across lanes and top, SS   88.6         88.6         91.6
skew across lanes and top, FF   39.1         39.1         39.1
==============================  ===========  ===========  ======================

The limits are 600 ps of insertion at SS, 80 ps in a lane and 100 ps across
lanes and top. ``scan_clk`` is checked for information only.

IR drop and power
-----------------

=====  ==================  ==================  ===========
Rail   Lane (limit 1%)     Top (limit 2%)      Sum (3%)
=====  ==================  ==================  ===========
VDD    0.25%, 1.73 mV      1.05%, 7.38 mV      1.30%
VSS    0.24%, 1.69 mV      1.41%, 9.87 mV      1.65%
=====  ==================  ==================  ===========

The top's check counts each lane's power from the lane's own run. Its worst
VDD point is at the twiddle memory and its worst VSS point at lane 2. Power
at TT on the sustained workload is 168.3 mW in W (sign-off) and 150.6 mW in N
(the power-n step). Of that, the blocks (lanes and memories) are 151.2 and
139.0 mW, each lane counting with the 11.16 mW of its own run in W, so the
memories are about 61.9 and 49.7 mW. Their power comes from their Liberty
view and the configuration, so both totals are estimates.

Function and size
-----------------

The bench gave a report latency of 21 cycles (22 at most) and an estimate
latency of 2,654 cycles. Mutants: lane 30 of 30 and 20 of 20, top 28 of 30
and 19 of 20, with the survivors 16, 26 and 110 that the specification
argues. Coverage: lane 100% of lines and branches, top 98.8% and 98.6%.
Outline goals: lane 4,508.3 um2 (goal 4,510), top 67,500 um2 (goal 67,500).
The top's two scan chains hold 1,986 and 1,985 flops. The hand-off views of
both levels were written and read back, and the check failed as it must on
the broken copy.

Not checked
-----------

Power was measured at TT only. The memories have a typical-only view and no
layout, so every figure through them is an estimate. No scan test patterns
were generated.
