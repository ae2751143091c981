r48: make signoff from a fresh clone, release 1.5
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit 8571362 placed beside the working checkout, with an empty
``build/`` link. That commit holds the mends of release 1.4's two function
faults (r46) and of the design review's TR-1 and TR-2 (r47). The whole run
took 2,354 s, the top's sign-off 1,782 s of it. ``--record`` renewed
``runs/signoff.csv``.

A first start of the same run, on commit 5975896 with the same RTL and flow
(8571362 changes the specification only), was cut off when the machine was
restarted, after the project's own checks had passed and the top's sign-off
had reached its IR check. Its layout figures, where we read them, equal
those below. Nothing of it is used.

Both levels signed off, and every own check passed::

    lane-layout        pass      42 s
    top-layout         pass     402 s
    lane               pass     530 s
    flat-timing        pass      86 s
    clock-check        pass      70 s
    cell-mix           pass       3 s
    cell-mix-bad       pass       1 s
    check-floorplan    pass       8 s
    handoff            pass      41 s
    handoff-check      pass      14 s
    handoff-check-bad  pass       7 s
    interface-check    pass       0 s
    interface-check-bad pass       0 s
    sims               pass      16 s
    sims-bad           pass      11 s
    sim-random-long    pass      53 s
    power-n            pass     123 s
    top                pass    1782 s
    total              pass    2354 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the locked files, so the lock check passed at both
levels. The lane's RTL is that of release 1.0, and its figures equal r43's.
The top synthesized to 29,985 cells with 4,063 flops at draw 0. Its ECO
removed 1,864 of 3,423 hold buffers in eight passes and ended with the
flow's W at +30.6 ps at SS.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +9.9        +39.2       +9.4
n          +369.1      +9.3        +339.7      +9.4
mux        +42.3       +10.2       +39.2       +9.4
shift      +414.8      +10.2       +348.2      +9.4
capture    +414.8      +10.2       +348.2      +9.4
=========  ==========  ==========  ==========  ==========

The top's W setup is on ``u_estimator.u_fft.u_butterfly.twiddle_sine[1]``
to ``real_sine[29]``, in the FFT's butterfly, and flat timing's worst W
path is the same one (+35.8 ps), with the arbiter's ``winner_lag_q[4]`` to
``winner_lag_i[4]`` 0.1 ps behind it. None of the paths that this release
changed is among them. Flat timing passed in every mode and corner: W +35.8
ps and N +223.0 ps at SS, the thinnest hold +10.0 ps at FF in every mode.

Clocks, size, power and drop
----------------------------

``clk_acq`` reached its registers after 484.6 ps in W and 494.2 ps in N at
SS. Skew was 12.8 ps in a lane and 59.1 ps across the lanes, the top and
the memories in W and N, where the top's own registers spread from 442.9 to
484.6 ps. The top placed 56,999 cells without fill (8 x 16,172 + 56,999 =
186,375 for the engine), with 2,150 hold buffers (7 in series at most, on
the sample inputs), 11,602 repair buffers and 337 clock buffers. Its scan
chains hold 1,999 and 1,998 flops. Power at TT was 166.9 mW in W and
149.6 mW in N. Static IR drop of the top was VDD 1.05% and VSS 1.40%, and
with the lane's 0.24% and 0.23% the sums are 1.29% and 1.63%.

Function
--------

Bench (18 of 18), coverage (top 99.2% of lines and 99.2% of branches) and
mutants passed. The bench's worst report latency was 24 cycles, in
``tail_gap_w`` and ``window_gaps_w``, and ``marker_fades_w`` and
``marker_fades_n`` gave 12 estimates each. The top's draw caught 28 of 30
and 18 of 20. Its survivors are 17 and 26, as before, 94 (``report_on_track``
read inverted, release 1.4's 95) and 109 (``cap_fs`` loaded when
``capture_start`` is low, release 1.3's 108), each argued in the
specification, section Verification. We wrote no new case for them, since
no pin differs. The long random draw placed 28,757 words in 2,048 frames
(seeds 7001 to 7128), of which 21,599 needed a report. The engine reported
22,434 with none lost, none at a wrong timing and none late, and its longest
latency was 23 cycles. The mode-switch simulation restarted 13.9 to 19.3
cycles after each switch, with no clock pulse under 500 ps.

Not checked here: the random draw fades no word, so it forms no tail of two
vectors, and no case holds an end marker after missed words before the
first report of its TRACK (specification, Known limitations).
