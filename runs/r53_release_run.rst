r53: make signoff from a fresh clone, release 1.7
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit 6910bd7 placed beside the working checkout, with an empty
``build/`` link. That commit holds the rephase, the mend of release 1.6's
function fault (r52), its cases and sweeps. The whole run took 4,310 s, the
top's sign-off 3,336 s of it; the top's layout (903 s) and sign-off ran
beside the lane's sign-off and, for a while, beside two short queries of our
own on the same build (the added cells and the memories' clock arrivals),
which slowed both. ``--record`` renewed ``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass      71 s
    lane               pass     871 s
    top-layout         pass     903 s
    flat-timing        pass     174 s
    clock-check        pass     150 s
    cell-mix           pass      10 s
    cell-mix-bad       pass       1 s
    check-floorplan    pass      20 s
    handoff            pass      78 s
    handoff-check      pass      28 s
    handoff-check-bad  pass      14 s
    interface-check    pass       1 s
    interface-check-bad pass       0 s
    sims               pass      33 s
    sims-bad           pass      21 s
    sim-random-long    pass     110 s
    power-n            pass     235 s
    top                pass    3336 s
    total              pass    4310 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the locked files, so the lock check passed at both
levels. The lane's RTL is that of release 1.0, and its figures equal r51's.
The top synthesized to 30,274 cells with 4,043 flops, the netlist that the
working checkout synthesized from the same RTL (r52), and its layout equals
r52's: the flow's W after the ECO was +23.7 ps in both. The ECO removed
2,123 of 4,159 hold buffers in eight passes, resized 53 cells for setup and
inserted 666 hold buffers.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps
(r51 in brackets for the top):

=========  ==========  ==========  ================  ===========
Mode       Lane setup  Lane hold   Top setup         Top hold
=========  ==========  ==========  ================  ===========
w          +42.3       +9.9        +27.6 (+40.6)     +10.2 (+9.5)
n          +369.1      +9.3        +283.7 (+254.7)   +10.2 (+9.5)
mux        +42.3       +10.2       +27.6 (+40.6)     +10.2 (+9.5)
shift      +414.8      +10.2       +298.4 (+248.5)   +10.2 (+9.5)
capture    +414.8      +10.2       +298.4 (+248.5)   +10.2 (+9.5)
=========  ==========  ==========  ================  ===========

The top's W setup is on the phase unit's start, from
``u_control.u_arbiter.winner_ca_q[5]`` to ``u_control.u_phase.y[18]``, and
keeps 2.6 ps over the target of +25. The mend did not change that unit or
its inputs, so the path moved with the new placement. N, shift and capture end at the bound of 1,000 ps on ``acq_rst_n``
into lane 7. Flat timing passed in every mode and corner: W +30.6 ps at SS
(``u_control.u_scheduler.vector_index[3]`` to ``next_end[0]``), N +158.8 ps
(``acq_rst_n`` to the request synchroniser of lane 7's clock mux), the
thinnest hold +10.3 ps at FF in every mode.

Clocks, size, power and drop
----------------------------

The clock check passed. Insertion at SS was 468.4 ps in W and 476.2 ps in N
(473.5 and 474.5 in r51), skew 12.8 ps in a lane. Skew across the lanes,
the top and the memories rose from 56.5 to 91.0 ps in W and to 89.3 ps in N
at SS, against the limit of 100. The top's registers span 437.1 to 466.7 ps
in W at SS, but the memories' clock pins 377.5 to 453.7 ps (417.0 to 461.7
in r51), and the earliest is ``u_data3``'s read clock. The tree had placed
that memory at 448.9 ps, 0.5 ps from its target, on its own estimate: its
clock buffer climbed the register tree a level at a time up to the root
(it is driven by ``u_clk_mux.clk_acq`` and placed at x 112.2, y 27.5 um,
beside the clock mux between lanes 0 and 1), and drives the macro, at
x 39 to 47 um and y 102 to 130 um, over some 140 um of wire. The tree
stage's placement estimate of that wire was 71 ps slower than the routed
one at SS. At FF the memories lie at 246.5 to 265.7 ps and the skew across
is 25.6 ps. The memories' ports took 398 hold buffers in the end, against
230 in r51.

The top placed 58,570 cells without fill (8 x 16,172 + 58,570 = 187,946 for
the engine), with 2,702 hold buffers (9 in series at most, on the sample
inputs), 11,662 repair buffers (6,973 for setup) and 347 clock buffers. Its
scan chains hold 1,989 and 1,988 flops. Power at TT was 167.0 mW in W and
149.6 mW in N. Static IR drop of the top was VDD 1.12% (at a clock buffer of
``u_data2``) and VSS 1.40%, and with the lane's 0.24% and 0.23% the sums are
1.36% and 1.63%.

Function
--------

Bench (18 of 18), coverage (top 99.2% of lines and 99.2% of branches) and
mutants passed. The bench's worst report latency was 24 cycles.
``short_block_n`` gave its 10 estimates and ``short_block_w`` its 4, with
every required word reported. The top's draw caught 28 of 30 and 19 of 20,
with survivors 17, 26 and 99 as in r51 (99 is ``report_on_track`` inverted),
argued in the specification, section Verification. The long random draw
placed 28,757 words in 2,048 frames (seeds 7001 to 7128), of which 21,599
needed a report. The engine reported 22,607 (22,434 in r51) with none lost,
none at a wrong timing and none late, and its longest latency was 23
cycles. The mode-switch simulation restarted 13.9 to 19.3 cycles after each
switch, with no clock pulse under 500 ps.

Not checked here: the random draw fades no word, so it forms no end marker
after missed words, and the short-block class rests on the bench cases and
the model sweeps of r52. Only synthesis draw 0 was laid out on the RTL of
1.7.
