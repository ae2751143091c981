r32: the angle units' start cycle without the half turn's negation
==================================================================

Draw 2 of the top's synthesis missed W after placement by 43.0 ps (r30), on
``u_control.discarded`` to ``u_control.u_frequency.x[15]``. In its start cycle
the frequency unit took its vector through the select on ``discarded`` (the
Ca of a discarded block or the normalised lag), turned a vector with negative
x by half a turn, which negates both components on 19 bits, and then did
rotations 0 and 1. The negation's carry chain stood between the select and
the adders of rotation 0. On the placed draw 0 the path to
``u_frequency.y[17]`` reached the select's output at 181.8 ps, the turned
vector at 412.2 ps, rotation 0 at 606.8 ps and the register at 872.6 ps. The
phase unit starts the same way without the select. At draw 2 the repair
stopped on the frequency unit and left other units short as well::

    unit u_control.u_phase.*           -21.5 u_control.u_phase.y[15]$_DFF_P_/D
    unit u_control.u_frequency.*       -43.0 u_control.u_frequency.x[15]$_DFF_P_/D
    unit u_control.u_tracker.*          -4.8 u_control.u_tracker.step2_turn_i_on$_DFF_P_/D
    unit u_estimator.u_perbin.*         -3.0 u_estimator.u_perbin.imag_cosine[27]$_DFF_P_/D
    unit u_estimator.u_fft.*            -9.7 u_estimator.u_fft.u_butterfly.real_sine[20]$_DFF_P_/D

Fix
---

Rotation 0 shifts by nothing, so the half turn and rotation 0 together give
one of four plain sums of the inputs, chosen by the quadrant. ``acq_cordic``
now forms all four side by side and picks one, and the start cycle holds no
negation. ``-(x + y)`` is written as ``~x + ~y + 2`` to get one adder.

============================  ===========  ===========  =================
Inputs                        x after      y after      z after
============================  ===========  ===========  =================
x >= 0, y >= 0                x + y        y - x        8 + 8192
x >= 0, y < 0                 x - y        x + y        8 - 8192
x < 0, y <= 0                 -(x + y)     x - y        32776 + 8192
x < 0, y > 0                  y - x        -(x + y)     32776 - 8192
============================  ===========  ===========  =================

With this change alone (commit 0ab38ed) draws 0 to 2 met W, and draw 3 missed
by 47.5 ps on ``discarded`` to ``u_frequency.y[18]``. There ``discarded``
reached the select through three slew buffers and two rebuffers on a long
wire, and the select's output stood at 314.5 ps. The frequency unit now takes
both vectors, Ca and the normalised lag, forms the sums of each, and
``discarded`` picks the vector after them, so that its fanout runs beside the
adders (commit eeb275c). The phase unit ties its second vector to zero. The
rotations of the later cycles, the registers (4,030 at every draw), the ports
of both levels and the lane are unchanged.

Results
-------

Each draw was synthesized and placed with the release's settings (``make
place-top`` with ``SYNTH_SEED`` 0 to 3, 4 threads each), in build folders of
their own, with the lane's views of release 1.2, which were not rebuilt. W is the placed
timing report's worst slack at SS with ideal clocks, and "repair" is the last
row of the placement repair. The figures before the change equal those of r30.

=====  ==========  ======================================  ==========  ======================================
Draw   Before                                              After (eeb275c)
-----  --------------------------------------------------  --------------------------------------------------
\      Cells, W    Worst path                              Cells, W    Worst path
=====  ==========  ======================================  ==========  ======================================
0      27,614      ``u_arbiter.winner_metric[2]`` to       27,406      ``u_frequency.step[1]`` to
       +48.6 ps    ``u_tracker.step1_comparable``          +31.5 ps    ``u_frequency.z[15]``
1      27,033      ``u_arbiter.winner_metric[2]`` to       27,455      ``u_fft.u_butterfly.twiddle_sine[1]``
       +11.7 ps    ``u_tracker.step1_comparable``          +44.1 ps    to ``imag_sine[28]``
2      27,579      ``discarded`` to                        26,624      ``u_tracker.product_low_iq[1]`` to
       -43.0 ps    ``u_frequency.x[15]``                   +36.0 ps    ``u_tracker.step2_turn_i_on``
3      27,979      ``discarded`` to                        27,851      ``u_arbiter.winner_ca_q[1]`` to
       -3.1 ps     ``u_frequency.x[15]``                   +18.3 ps    ``u_frequency.x[18]``
=====  ==========  ======================================  ==========  ======================================

Paths start in ``u_control`` or ``u_estimator``, whose prefixes are left out.
The repair's own W went from +48.6, -8.8, -60.8 and -14.1 ps to +31.5, +28.7,
+36.0 and +14.9 ps. The worst path from ``discarded`` now has +140.6, +115.9,
+124.2 and +80.9 ps (before +55.1, +13.8, -43.0 and -3.1 ps). In mode N every
draw met with at least 343.8 ps. The run table gives draw 0, whose placed
instances cover 44,467 um2. The first change alone gave:

=====  ======  =========  ==================================================
Draw   Cells   W          Worst path
=====  ======  =========  ==================================================
0      27,083  +26.1 ps   ``u_perbin.ramp_imag[2]`` to ``imag_real[26]``
1      27,443  +44.6 ps   ``u_tracker.product_low_iq[1]`` to ``step2_turn_i_on``
2      26,890  +43.7 ps   ``u_perbin.ramp_imag[2]`` to ``imag_imag[30]``
3      26,763  -47.5 ps   ``discarded`` to ``u_frequency.y[18]``
=====  ======  =========  ==================================================

Draw 0 keeps less margin than before (+31.5 against +48.6 ps). Its worst
paths are now the frequency unit's angle in the later cycles and the per-bin
pass, whose RTL did not change, all within 1 ps of each other. At draw 3
the frequency unit's start cycle is still the worst path, now from the Ca
register through its sums (+18.3 ps), while the paths from ``discarded``
keep 80.9 ps.

Function
--------

Yosys's equivalence passes (``equiv_make``, ``equiv_simple``,
``equiv_induct``) proved the new unit equal to the old one at its outputs and
its x, y, z and step registers: the frequency unit against the old select in
front of the old unit, and the phase unit with its second vector tied to
zero. The bench passed 18 of 18 items with the figures of r31 (12,521 cycles,
report latency 21 cycles, estimate latency 2,654 cycles). The sign-off
command's mutants and coverage on the new RTL gave 28 of 30 and 19 of 20
mutants killed, with the survivors 17, 26 and 106 of r31, and 99.1% of lines
and 99.1% of branches. ``make ci-sims`` passed (the reset and mode-switch simulations on the RTL and
on the synthesized netlists of draw 0, the tracker and memory checks, and
every bad case failing as it must), and the reference model's tests gave 115
passed and 4 expected failures.

Not checked
-----------

No draw went through the clock tree, routing, the ECO or sign-off, so hold
after placement (-7.0 to -7.1 ps with ideal clocks) and the routed
margins are not known. Flat timing, the equivalence check of the top's
netlist against the RTL and the scan shift simulations were not run.

In release 1.3
--------------

Release 1.3 takes the first change (commit 0ab38ed) and not the second. The
new block rule (r33) counts every result after a detection, so no block is
discarded, the frequency unit always takes the normalised lag, and the select
on ``discarded`` went away with it. The draws of the release's RTL are
recorded in r33 and in the release run's record.
