r37: make signoff from a fresh clone, release 1.3
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit c5a17c9 placed beside the working checkout, with an empty
``build/`` link. That commit holds the block rule of release 1.3 (r33, r34)
and the turn's rounding in two cycles (r36). The whole run took 4,033 s, the
top's sign-off run 3,090 s of it. ``--record`` renewed ``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass      83 s
    top-layout         pass     726 s
    lane               pass     860 s
    flat-timing        pass     191 s
    clock-check        pass     155 s
    cell-mix           pass       6 s
    cell-mix-bad       pass       2 s
    check-floorplan    pass      19 s
    handoff            pass      82 s
    handoff-check      pass      30 s
    handoff-check-bad  pass      15 s
    interface-check    pass       1 s
    interface-check-bad pass       0 s
    sims               pass      38 s
    sims-bad           pass      24 s
    sim-random-long    pass     137 s
    power-n            pass     253 s
    top                pass    3090 s
    total              pass    4033 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the locked files, so the lock check passed at both
levels (27 and 29 checks, against 26 and 28 in r31). The lane's netlist and
layout are those of r31, and its figures are equal. The top synthesized to
28,709 cells with 4,055 flops at draw 0. Its ECO stage removed 1,718 of 3,628
hold buffers in six passes and ended with the flow's W at +31.6 ps at SS and
hold at +9.8 ps at FF.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +9.9        +39.1       +9.8
n          +369.1      +9.3        +300.8      +9.8
mux        +42.3       +10.2       +39.1       +9.8
shift      +414.8      +10.2       +298.1      +9.8
capture    +414.8      +10.2       +298.1      +9.8
=========  ==========  ==========  ==========  ==========

The top's W setup is on ``u_control.u_arbiter.winner_ca_i[0]`` to
``u_control.u_phase.y[17]``, the phase unit's start. The tracker's turn
rounding, which held r35's worst path, is no longer among them. Flat timing
passed in every mode and corner::

    flat: w SS setup 36.3 tns 0.0 hold 27.9 ps
    flat: n SS setup 173.2 tns 0.0 hold 27.9 ps
    flat: w TT setup 210.9 tns 0.0 hold 18.3 ps
    flat: w FF setup 274.6 tns 0.0 hold 9.9 ps
    flat: n FF setup 549.2 tns 0.0 hold 9.0 ps
    flat: shift FF setup 576.5 tns 0.0 hold 5.9 ps

Flat W at SS is on the per-bin pass (``u_estimator.u_perbin.ramp_imag[6]`` to
``imag_real[21]``), and the phase unit's start follows. The thinnest hold,
+5.9 ps in shift and capture at FF, is on ``smp_data[43]`` into its ingress
register (r31: +2.5 ps on ``smp_data[4]``).

Clocks, power and drop
----------------------

The clock check passed. At SS in W the insertion is 469.5 ps (N 479.1 ps),
the skew inside a lane 12.8 ps, the top's registers spread 22.5 ps (435.7 to
458.2 ps) and the skew across lanes, top and memories 86.1 ps (r31: 52.7).
The memories' clock pins arrive from 383.5 to 457.7 ps, up to 52 ps ahead of
the top's registers, where the flow aims at about 10 ps. Their timing views
ask 50 ps of hold, and sign-off met every memory path. Power at TT is
166.9 mW in W and 149.5 mW in N. Static IR drop is VDD 1.05% and VSS 1.40%
at the top, and with the lane's 0.24% and 0.23% the sums are 1.29% and
1.63%, within 3%.

Added cells
-----------

Placed instances by kind (``scripts/size_table.py --def`` on the routed
levels) and ``make added-cells``:

==============================  ========  ========  ========
Kind                            Lane      Top r31   Top r37
==============================  ========  ========  ========
hold buffers                    441       2,388     2,534
repair buffers                  553       11,565    11,988
port buffers                    313       232       240
remapped logic                  124       5,609     3,617
clock buffers                   167       368       310
placed, no fill                 16,172    55,735    56,279
==============================  ========  ========  ========

The engine holds 185,655 placed instances (185,111 in r31) and 6,062 hold
buffers (5,916). The top's synthesized logic grew by 1,111 cells, 4% of it,
and the buffers that the layout added (hold, repair, port and clock) by 519,
also 4%. The top's hold buffers stand mostly on the scan chains (625), the
sample inputs (523), the memory ports (454, and 207 inside the memories'
wrappers) and APB (258 at its ports and 235 inside ``u_apb``), where r31's
four largest groups held 685, 513, 486 and 470. The longest hold chains from
input ports are 7 buffers on the sample inputs and 5 on APB and the estimate
port, as in r31, and none stands on a path into a lane's pin.

Function and size
-----------------

The bench gave a report latency of 21 cycles where no gap follows a word and
23 at most over every bench case, and an estimate latency of 2,654 cycles. The
random run's long draw (seeds 7001 to 7128, 2,048 frames in 128 runs, of every
class in W and N at every field phase) placed 28,757 words, of which 21,599
were required after detection, and reported 22,430 words with none lost, none
at a wrong timing, none late, and 23 cycles at worst. The turn check passed in
every bench and random run and failed on its bad copy. Mutants: lane 30 of 30
and 20 of 20, top 28 of 30 and 18 of 20, with the survivors 17, 26, 92 and 108
that the specification argues. Coverage: lane 100% of lines and branches, top
99.1% and 99.0%. Outline goals: lane 4,508.3 um2, top 67,500 um2. The top's
chains hold 1,995 and 1,994 flops, and the shift of the routed netlists passed
at both levels. The interface check found both levels' LEFs as in release 1.0
and failed on each broken copy. The hand-off views were written and read back,
and the mode-switch simulation saw no pulse under 500 ps and restarts after
13.7 to 19.3 cycles.

Release 1.3's own targets, against r31:

======================================  ==============  ==============================
Target of release 1.3                   Limit           r37
======================================  ==============  ==============================
top setup in W at SS, sign-off          at least +25    +39.1 ps
flat timing, W at SS                    at least +20    +36.3 ps
W after placement at draws 0 to 3       met at each     +42.8, -34.0, -2.1, -60.5 ps
                                                        (r36), missed at three
hold buffers, top                       2,388 (r31)     2,534
hold buffers, engine                    5,916 (r31)     6,062
hold buffers in series, inputs          7 (r31)         7
repair buffers, top                     11,565 (r31)    11,988
power at TT, W / N                      167.6 / 149.9   166.9 / 149.5 mW
======================================  ==============  ==============================

Not checked
-----------

Routing and sign-off ran on draw 0 alone. No scan test patterns were
generated, and the memories have only their typical-only fake views.
