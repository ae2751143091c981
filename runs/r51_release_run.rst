r51: make signoff from a fresh clone, release 1.6
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit 0b8850d placed beside the working checkout, with an empty
``build/`` link. That commit holds the mends of release 1.5's two function
faults (r49) and the two changes that followed the attempt r50: the mend's
flops on the report's delay line, and the ECO's input hold margin in shift
and capture. The whole run took 2,273 s, the top's sign-off 1,708 s of it.
``--record`` renewed ``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass      40 s
    top-layout         pass     427 s
    lane               pass     525 s
    flat-timing        pass      78 s
    clock-check        pass      66 s
    cell-mix           pass       3 s
    cell-mix-bad       pass       1 s
    check-floorplan    pass       7 s
    handoff            pass      40 s
    handoff-check      pass      13 s
    handoff-check-bad  pass       7 s
    interface-check    pass       1 s
    interface-check-bad pass       0 s
    sims               pass      22 s
    sims-bad           pass      11 s
    sim-random-long    pass      55 s
    power-n            pass     139 s
    top                pass    1708 s
    total              pass    2273 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the locked files, so the lock check passed at both
levels. The lane's RTL is that of release 1.0, and its figures equal r48's.
The top synthesized to 29,822 cells with 4,065 flops at draw 0, and its
netlist is the one that the working checkout synthesized from the same RTL.
Its ECO removed 1,120 of 2,735 hold buffers in six passes and ended with the
flow's W at +32.8 ps at SS.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +9.9        +40.6       +9.5
n          +369.1      +9.3        +254.7      +9.5
mux        +42.3       +10.2       +40.6       +9.5
shift      +414.8      +10.2       +248.5      +9.5
capture    +414.8      +10.2       +248.5      +9.5
=========  ==========  ==========  ==========  ==========

The top's W setup is on the block scheduler's next end, from
``u_control.u_tracker.misses[1]`` to ``u_control.u_scheduler.next_end[0]``,
and flat timing's worst W path runs from ``u_control.u_scheduler.center[1]``
to ``next_end[1]`` (+38.6 ps). Both end in the block scheduler's end logic,
which the mend extended with the tail's end after a second tail (the cells
on the paths are unnamed, so we did not trace which terms they take), and
both keep more than the targets of +25 and +20 ps. Flat timing passed in every mode and corner: W +38.6 ps and N +119.5
ps at SS, the thinnest hold +10.0 ps at FF in every mode. Flat N is now the
bound of 1,000 ps on ``rate_sel`` into ``u_lane7``'s clock-mux synchroniser,
a buffered wire across the die.

Clocks, size, power and drop
----------------------------

``clk_acq`` reached its registers after 473.5 ps in W and 474.5 ps in N at
SS. Skew was 12.8 ps in a lane and 56.5 ps across the lanes, the top and the
memories in W and N, where the top's own registers spread from 447.4 to
473.5 ps. The top placed 58,206 cells without fill (8 x 16,172 + 58,206 =
187,582 for the engine), with 2,251 hold buffers (9 in series at most, on
the sample inputs), 12,701 repair buffers and 350 clock buffers. Its scan
chains hold 2,000 and 1,999 flops. Power at TT was 167.1 mW in W and
149.7 mW in N. Static IR drop of the top was VDD 1.84% and VSS 1.40%, and
with the lane's 0.24% and 0.23% the sums are 2.08% and 1.63%. The VDD peak
lies at x 49, y 82 um beside the memory cluster, where four memory clock
buffers stand next to a clock tree buffer in one row. The mean drop is
0.32 mV, as in r48.

Function
--------

Bench (18 of 18), coverage (top 99.2% of lines and 99.2% of branches) and
mutants passed. The bench's worst report latency was 24 cycles.
``marker_unreported_w`` and ``marker_unreported_n`` gave 9 estimates each,
and ``second_tail_w`` lost no required word. The top's draw caught 28 of 30
and 19 of 20. Its survivors are 17 and 26, as before, and 99
(``report_on_track`` read inverted, release 1.5's 94), argued in the
specification, section Verification. We wrote no new case for it, since no
pin differs. The long random draw placed 28,757 words in 2,048 frames
(seeds 7001 to 7128), of which 21,599 needed a report. The engine reported
22,434 with none lost, none at a wrong timing and none late, and its longest
latency was 23 cycles. The mode-switch simulation restarted 13.9 to 19.3
cycles after each switch, with no clock pulse under 500 ps.

Not checked here: the random draw fades no word, so it forms no tail of two
vectors and no end marker after missed words. Those classes rest on the
bench cases and the model sweeps of r49. Only synthesis draw 0 was laid out
on the RTL of 1.6.
