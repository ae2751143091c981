r27: the top's ECO with the inputs' setup of flat timing, and in rounds
=======================================================================

r26, the first release run of the step cases' fix, passed everything but the
project's flat timing check, which missed W at SS by 6.5 ps::

    flat: w SS setup -6.5 tns -10.8 hold 17.1 ps

Only two endpoints missed, both sample inputs into the top's ingress
register: ``smp_data[71]`` at -6.5 ps and ``smp_data[79]`` at -4.3 ps. The
same path had +34.4 ps at the top alone. Both checks take the inputs'
budget from a register near the mean clock arrival, but the top alone counts
only its own registers (reference at 449.9 ps in W at SS), while flat timing
counts the lanes' registers as well, which are most of the engine and later
(reference in lane 2 at 481.1 ps). The path ran through nine hold buffers,
each about 40 ps at SS, and its hold at FF was +102.8 ps in W, +101.4 in N,
+102.4 in shift and capture and +105.3 in mux. The ECO stage removes a spare
hold buffer only on paths under 30 ps of setup (``ECO_SPARE_HOLD_SETUP``),
so these were no candidates. r26's ECO removed 387 of 682 candidates and
routed 1,625 nets again; the flow's W setup was +1.6 ps and the sign-off's
+6.9 ps, both on ``u_control.u_frequency.y[13]``.

Both trials ran the ECO stage alone on r26's detailed route
(``10_detail_route.odb``), with 8 threads, and flat timing on its result.

Trial 1: 40 ps more input delay
-------------------------------

The ECO stage reads the SDC with ``INPUT_SETUP_MARGIN`` set to
``ECO_INPUT_SETUP_MARGIN`` (40 ps): the sample, estimate and scan inputs get
that much more input delay in W, N and mux, as the outputs get 40 ps more
hold. Sign-off and the stages before the ECO read the SDC without it. The
40 ps is the gap that r26 showed on ``smp_data[71]`` (+34.4 against -6.5 ps).

The stage removed 504 of 1,106 candidates, among them three of the nine on
``smp_data[71]``, and routed 1,809 nets again. Flat timing then passed in
every mode and corner (W at SS +2.7 ps), but the top alone missed W at SS::

    timing: eco w_SS wns -4.9 tns -4.9 hold 21.7

The miss was ``u_control.discarded`` to ``u_control.u_frequency.y[13]``,
-4.8 ps without the margins. Its launch clock arrives at 466.4 ps and its
capture clock at 394.1 ps. Its repair had stopped at +4.7 ps before the
reroute, and the reroute of the 1,809 nets took the rest.

Trial 2: rounds
---------------

The ECO stage now runs in rounds, up to ``ECO_ROUNDS`` (3). The first is the
old stage. Each later round starts from the extracted wires of the one
before, repairs setup and hold, legalises the new and resized cells and
routes their nets again; the spare hold buffers are looked at in the first
round only.

=====  ===========================================  =============  ========  ========
Round  Repair                                       Nets rerouted  W, SS     Hold, FF
=====  ===========================================  =============  ========  ========
1      504 spare hold buffers out; setup: 30        1,809          -4.9 ps   +14.4 ps
       resized; hold: 42 resized, 217 buffers
2      setup: 36 resized; hold: 8 resized, 14       133            -1.0 ps   +14.4 ps
       buffers
3      setup: 2 resized; hold: 1 resized            7              +0.3 ps   +14.4 ps
=====  ===========================================  =============  ========  ========

The figures are the flow's, with both margins. The stage took 18 minutes.
Flat timing passed in every mode and corner::

    flat: w SS setup 7.5 tns 0.0 hold 16.3 ps
    flat: n SS setup 111.5 tns 0.0 hold 16.3 ps
    flat: w TT setup 180.8 tns 0.0 hold 16.6 ps
    flat: n TT setup 390.4 tns 0.0 hold 16.6 ps
    flat: w FF setup 249.8 tns 0.0 hold 13.1 ps
    flat: n FF setup 530.6 tns 0.0 hold 13.1 ps

Shift and capture gave N's figures at SS and TT, and 535.5 ps of setup at
FF.

The setup of ``y[13]`` rests on the skew between its two registers, which
the repair does not change, since it sizes and buffers data cells only, so
the top keeps a thin W margin. On r26 the sign-off read that path 5.3 ps
better than the flow.

Commit 95331e7 holds both changes, with the margin at 40 ps and three
rounds. Its release run is r28.
