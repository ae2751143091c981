r45: W after placement at synthesis draws 0 to 3 on release 1.4
================================================================

The top of a6fb192, the RTL of release 1.4, was synthesized at draws 0 to 3
(``SYNTH_SEED``) and placed with the release's settings, each in a build of
its own beside r43's routed lane, with 4 threads (3 for draw 0). The figure
is the placement's own W report at SS with ideal clocks::

    make place-top BUILD=... SYNTH_SEED=N SYNTH_THREADS=4 PNR_THREADS=4

=====  ========  ========================================================
Draw   W         worst path
=====  ========  ========================================================
0      +65.8 ps  ``u_arbiter.winner_lag_q[1]`` to ``u_frequency.x[17]``
1      +30.0 ps  ``u_frequency.x[17]`` to itself
2      +22.3 ps  ``u_perbin.bin_high[6]`` to ``u_perbin.real_real[16]``
3      +36.5 ps  ``u_arbiter.winner_cb_q[0]`` to ``u_tracker.low_power_part[16]``
=====  ========  ========================================================

Every draw meets W after placement. On release 1.3 the draws gave +42.8,
-34.0, -2.1 and -60.5 ps (r36), and draws 2 and 3 missed on the flip's dot
product, which release 1.4 reads in the decision cycle under the turn's
two-cycle path (r40). No draw's worst path is in the tracker's turn now. The
release itself stays at the default draw, whose sign-off met W by +37.3 ps
(r43). None of these placements was routed.
