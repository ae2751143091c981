r28: make signoff from a fresh clone, release 1.1
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit 95331e7 with an empty ``build/`` link. That commit holds the
step cases' fix (attempts 1 and 2), the top's synthesis draw 2 (r25), the
interface check and the routed scan shift in the run, and the ECO stage's
input margin and rounds (r27). The whole run took 8,522 s, the top's
sign-off run 5,774 s of it. ``--record`` renewed ``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass     185 s
    lane               pass    1831 s
    top-layout         pass    2563 s
    flat-timing        pass     326 s
    clock-check        pass     225 s
    cell-mix           pass      15 s
    cell-mix-bad       pass       3 s
    check-floorplan    pass      29 s
    handoff            pass     192 s
    handoff-check      pass      58 s
    handoff-check-bad  pass      34 s
    interface-check    pass       0 s
    interface-check-bad pass       1 s
    sims               pass      74 s
    sims-bad           pass      70 s
    power-n            pass     532 s
    top                pass    5774 s
    total              pass    8522 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's layout came out as in r27, where the ECO stage ran alone on r26's
detailed route: 504 of 1,106 spare hold buffers removed, three rounds with
1,809, 133 and 7 nets routed again, and the flow's W setup at +0.3 ps with
the margins. Synthesis gave the same netlists as r26 (lane 13,623 cells, the
same file as release 1.0's; top 26,675 cells by the synthesis's own count).

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +10.0       +4.8        +14.0
n          +354.2      +8.8        +255.3      +14.0
mux        +42.3       +13.5       +4.8        +14.0
shift      +411.3      +13.5       +249.2      +14.0
capture    +411.3      +13.5       +249.2      +14.0
=========  ==========  ==========  ==========  ==========

The top's W setup is on ``u_control.u_frequency.y[13]``, from
``u_control.discarded``. Flat timing, with the lanes' netlists and wires in
place of their views, passed in every mode and corner::

    flat: w SS setup 7.5 tns 0.0 hold 16.3 ps
    flat: n SS setup 111.5 tns 0.0 hold 16.3 ps
    flat: shift SS setup 111.5 tns 0.0 hold 16.3 ps
    flat: w FF setup 249.8 tns 0.0 hold 13.1 ps

Clocks
------

From the clock check, in ps:

==============================  ===========  ===========  ======================
Figure                          W            N            ``scan_clk`` (shift)
==============================  ===========  ===========  ======================
insertion at SS                 480.7        493.2        462.4
insertion at FF                 276.3        284.3        270.7
skew in a lane, SS              12.4         12.4         12.4
skew across lanes and top, SS   72.8         72.8         81.5
skew across lanes and top, FF   42.7         42.7         42.7
==============================  ===========  ===========  ======================

The limits are 600 ps of insertion at SS, 80 ps in a lane and 100 ps across
lanes and top. ``scan_clk`` is checked for information only.

IR drop and power
-----------------

=====  ==================  ==================  ===========
Rail   Lane (limit 1%)     Top (limit 2%)      Sum (3%)
=====  ==================  ==================  ===========
VDD    0.25%, 1.73 mV      1.05%, 7.37 mV      1.30%
VSS    0.24%, 1.69 mV      1.41%, 9.87 mV      1.65%
=====  ==================  ==================  ===========

Power at TT on the sustained workload is 168.0 mW in W (sign-off) and
150.4 mW in N (the power-n step), of which the blocks (lanes and
memories) are 151.2 and 139.0 mW. The memories' power comes from their
Liberty view, so both totals are estimates.

Function and size
-----------------

The bench gave a report latency of 21 cycles where no gap follows a word and
23 at most over every case (the ``steps`` run, gap cycles counted), and an
estimate latency of 2,654 cycles. In the ``steps`` run every required word of
``step_gap_w`` and ``step_gap_n`` was reported, none late, and the frequency
of every required word of ``step_freq_w`` and ``step_freq_n`` was within 3
steps. Mutants: lane 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20, with the survivors 17, 26
and 106 that the specification argues (``attempt_mutants_1_1``). Coverage:
lane 100% of lines and branches, top 99.1% and 99.0%. Outline goals: lane 4,508.3 um2 (goal 4,510),
top 67,500 um2 (goal 67,500). The top's two scan chains hold 1,982 flops
each, and the shift of the routed netlists passed at both levels. The
interface check found both levels' LEFs as in release 1.0, and failed on
each broken copy. The hand-off views of both levels were written and read
back, and the check failed as it must on the broken copy.

Not checked
-----------

Power was measured at TT only. The memories have a typical-only view and no
layout, so every figure through them is an estimate. No scan test patterns
were generated.
