r43: make signoff from a fresh clone, release 1.4
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit a6fb192 placed beside the working checkout, with an empty
``build/`` link. That commit holds the mends of release 1.3's function faults
(r40), the tail rule after a detecting split block (r41) and the turn's count
of words by sample index (r42). The whole run took 3,824 s, the top's
sign-off 2,917 s of it. ``--record`` renewed ``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass      70 s
    lane               pass     763 s
    top-layout         pass     837 s
    flat-timing        pass     145 s
    clock-check        pass     115 s
    cell-mix           pass       5 s
    cell-mix-bad       pass       2 s
    check-floorplan    pass      15 s
    handoff            pass      83 s
    handoff-check      pass      24 s
    handoff-check-bad  pass      15 s
    interface-check    pass       0 s
    interface-check-bad pass       0 s
    sims               pass      38 s
    sims-bad           pass      21 s
    sim-random-long    pass     117 s
    power-n            pass     211 s
    top                pass    2917 s
    total              pass    3824 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the locked files, so the lock check passed at both
levels. The lane's RTL is that of release 1.0, and its figures equal r37's.
The top synthesized to 29,591 cells with 4,053 flops at draw 0. Its ECO
removed 1,308 of 2,931 hold buffers and ended with the flow's W at +29.7 ps
at SS.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +9.9        +37.3       +9.8
n          +369.1      +9.3        +332.3      +9.8
mux        +42.3       +10.2       +37.3       +9.8
shift      +414.8      +10.2       +326.3      +9.8
capture    +414.8      +10.2       +326.3      +9.8
=========  ==========  ==========  ==========  ==========

The top's W setup is on ``u_control.u_phase.z[4]`` to
``u_control.rpt_data[30]``, the frequency field of the report, then
``step2_kept`` to the turn products (+39.7 ps) and to ``step1_comparable``
(+42.1 ps). Flat timing passed in every mode and corner: W +37.7 ps and N
+212.2 ps at SS, the thinnest hold +7.6 ps at FF in shift and capture.

Clocks, size, power and drop
----------------------------

``clk_acq`` reached its registers after 470.8 ps in W and 489.5 ps in N at
SS. Skew was 12.8 ps in a lane and 53.5 ps (W) and 47.3 ps (N) across the
lanes, the top and the memories. The top placed 57,522 cells without fill
(8 x 16,172 + 57,522 = 186,898 for the engine), with 2,126 hold buffers
(7 in series at most, on the sample inputs), 11,628 repair buffers and 293
clock buffers. Its scan chains hold 1,994 and 1,993 flops. Power at TT was
167.2 mW in W and 149.7 mW in N. Static IR drop of the top was VDD 1.27% and
VSS 1.40%, and with the lane's 0.24% and 0.23% the sums are 1.51% and 1.63%.

Function
--------

Bench, coverage (top 99.1% of lines and 99.1% of branches) and mutants
passed. The top's draw caught 28 of 30 and 18 of 20. Its survivors are 17
and 26, as before, 95 (release 1.3's 92) and 92, which keeps a split block
that starts a detection run out of the kept peaks. The three pairs of
``kept_split_w`` that r40 added for it no longer show it under the word count
of r42, so commit 07ab9d0 adds three pairs in which the end marker is the
detecting word, which fail with it. The long random draw placed 28,757
words in 2,048 frames (seeds 7001 to 7128), of which 21,599 needed a report.
The engine reported 22,434 with none lost, none at a wrong timing and none
late, and its longest latency was 23 cycles.
