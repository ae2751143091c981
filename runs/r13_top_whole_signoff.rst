r13: the top again on the routed lane, its first whole sign-off run
===================================================================

Both levels were built again from the committed scripts: the lane to GDS,
its views one corner a session, then the top with its trunks, tree, routes
and the new ECO stage (``flow/top_eco.tcl``). The top's constraints gained
mode ``mux`` and its configuration the modes ``capture`` and ``mux``. Then
came the project's own checks and the top's first whole sign-off run,
``signoff run -j 4 signoff/acq_top.toml --record``, which took 101 minutes.

Layout
------

The rebuilt top met timing in the flow's own extraction except for one path
in W (-0.9 ps). The ECO stage repaired setup and hold on the extracted wires
and routed 639 nets again, with no router violation left:

=========  ===============  ==============
Scene      Routed           After the ECO
=========  ===============  ==============
w SS       -0.9 / +23.2 ps  -0.1 / +42.5 ps
w FF       +243.7 / +3.7    +243.8 / +14.0
n FF       +525.7 / +3.7    +525.8 / +14.0
shift FF   +660.4 / +3.7    +660.2 / +14.0
=========  ===============  ==============

(setup / hold). Balanced on the current lane views, the trunks now give the
clock check a pass, where r10 had missed by 0.2 ps::

    clock: w_SS top       3815 registers  413.7 to  490.9 ps, mean  426.9, skew  77.2 ok
    clock: w_SS across lanes and top skew 77.2 ps (limit 100) ok
    clock: w_SS insertion 490.9 ps (limit 600 at SS) ok
    clock: n_SS across lanes and top skew 77.2 ps (limit 100) ok

Lane skew was 9.9 ps at SS. Flat timing, now in four modes at three corners
and failing on any negative slack, passed everywhere; its worst figures::

    flat: w SS setup 11.9 tns 0.0 hold 42.8 ps
    flat: n SS setup 30.5 tns 0.0 hold 38.9 ps
    flat: capture SS setup 30.5 tns 0.0 hold 23.5 ps
    flat: n FF setup 530.7 tns 0.0 hold 13.6 ps

``make flat-timing-bad`` reads the same layout with a 600 ps ``clk_w`` and
fails as it should (``flat: w SS setup -388.2``). The cell mix gives 0%
super-low Vt at both levels, and 100% on the lane's layout with every cell
swapped to super-low Vt, which fails. The top's utilization is 22.9% of the
core beside the macros and 69.5% with them.

Whole sign-off run
------------------

24 checks passed, DRC, LVS, equivalence, gatesim (24 runs), coverage
(98.7% of lines, 98.5% of branches) and mutants (28 of 30, 19 of 20) among
them. Five failed::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": pprot[0], ...
    FAIL  crossings    4 of 8 items passed
        fail unlisted/w: 13922 crossings with no [[crossing]] entry: ...
    FAIL  slack        103 of 105 items passed
        fail setup/mux/SS: -0.19285 ns (at least 0), u_lane0/pk_metric[1] to
        u_control.u_arbiter.low_greater_equal[3]$_DFF_P_/D; 153 of 9862 endpoints miss
        fail output_setup/mux/SS: -0.17462 ns (at least 0), u_lane6/scan_out[1] to scan_out[13]
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.102 % (at most 2), 35.7 mV at u_estimator.u_data3.u_macro (43.06, 115.44)
    FAIL  levels       0 of 1 items passed
        fail acq_lane: no run of its own has judged this GDS

``pprot`` is ignored by the interface, and now stands under ``[[allow]]``.
The crossings were the APB handshakes, the mux enables, the resets and
``rate_sel``, and the lane-to-top data, which the lane's view (every clock on
its pins) makes look like a domain of its own; they are now listed, and a
run of the two checks alone passed (18 of 18 crossings items).

The mux-mode misses are paths from a lane on ``clk_n`` into the engine on
``clk_acq_w``, which a handover can produce for a few cycles and the engine
drops. The bound of one ``clk_w`` period counted from the lane's clock pin,
while the lane's view holds its own tree of some 450 ps inside the
clock-to-output arc (0.498 ns to ``pk_metric[1]``). These paths now get one
``clk_n`` period.

The static drop peaks at the centre of each memory, where the check draws
the memory's whole current (4.6 mA for a register file) from one node. The
memories' M4 supply pins are 0.096 um wide and the memory grid's M5 straps
stood 5.4 um apart, so the current crossed up to 2.7 um of pin. The
register files read 35 mV, the 256x64 memories 19 mV, the lanes under
0.3 mV. A denser memory grid is the subject of r15. ``levels`` needs the
lane's own whole run on the same GDS (r14).

Gate-level simulation ended 69 minutes and DRC (135 of the die's 675
windows) 98 minutes into the run, with other runs beside it on the machine.
