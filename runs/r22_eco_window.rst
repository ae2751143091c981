r22: the ECO's window for spare hold buffers, against r21's flat timing
=======================================================================

The release run r21 failed the flat timing check at its first mode and
corner::

    flat: w SS setup -14.9 tns -131.1 hold 24.9 ps
    flat: w SS FAIL, negative slack

The whole error line is quoted in the tools folder's log excerpts, section
r22.

The worst paths run from ``smp_data`` into ``u_ingress.input_data``, each
through a chain of up to 12 hold buffers (``hold25899`` to ``hold31357`` on
bit 78). Flat timing applies the top's port budgets against the mean clock
arrival of all registers, the lanes' included. Its reference was a lane
register at 484 ps at SS, while the top's sign-off took a top register at
425 ps in r18, so the inputs have less setup there than in the top's
sign-off.

The ECO stage of r20 was to take spare hold buffers off every path under
30 ps of setup slack, but it passed the window to ``find_timing_paths`` in
seconds, while the timer reads picoseconds. Only failing paths gave up their
buffers (212 of them), and input paths just above zero kept theirs. With the
window in picoseconds, 913 hold buffers stood on the paths in the window and
493 went, each while the worst hold slack through it stayed above 60 ps.

The ECO was run on the routed top of r20 (the same netlist as r21), and the
flat check then on its result:

=========================  ==============  ==============
Top                        r20 ECO         r22 ECO
=========================  ==============  ==============
hold buffers removed       212             493
flow W setup at SS         +2.7 ps         +9.7 ps
flow mux setup at SS       +2.6 ps         +9.6 ps
flow hold at FF            +14.1 ps        +14.1 ps
router violations          0               0
flat W at SS, setup        -14.9 ps (r21)  +14.5 ps
flat N at SS, setup        n.r.            +72.1 ps
flat shift at SS, hold     -3.3 ps (r21)   -2.4 ps
=========================  ==============  ==============

The r21 figure in the shift row comes from the flat script run on r21's
layout alone, after the release run (its make loop stops at the first miss).

Still open
----------

Flat timing in shift at SS misses hold by 2.4 ps on ``est_rdata[1]``
(-3.3 ps in r21), from ``u_estimator.u_est_port.est_rdata[1]`` through an
inverter and the output buffer. The output's hold there counts from a lane
register's clock (480.7 ps) as the mean arrival, while the top's own sign-off
meets hold on the same port. No hold buffer was removed on that path. The
ECO's hold repair sees only the top's own registers, so it does not pad the
output for the later reference. No fix was made in this run's session. The
flat check stops at its first miss, so capture at SS and every mode at TT and
FF were not run on this layout.

The top's sign-off slack, flat timing in the other modes and corners, and a
whole ``make signoff`` were not run on this layout.
