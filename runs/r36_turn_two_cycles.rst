r36: the turn's rounding in two cycles
======================================

In r33 and r35 the worst W path of the top ran from the tracker's turn
products to ``step2_turn_i_on`` or ``step2_turn_q_on``: four sums of eight
products each, a sign test and the quadrant's pick, in one cycle after the
products' registers. The direction that it rounds is read only by the next
block result's flip test, and results come at least two cycles apart, so
the rounding needs no register stage of its own.

Commit c5a17c9 loads the turn products only with a block result, so that
they hold until the next one, and lets the reference take the rounded
direction straight from them in the result's decision cycle. The four
``step2_turn_*`` registers go. The constraints give the paths from the
products to the reference two cycles in W, N and mux, with the hold check at
the launch edge. The turn check, bound into the tracker, fails any reference
load whose products changed in the cycle before.

Checks on the new RTL
---------------------

All bench runs passed with the turn check (from 404 loads in ``dr6`` to 7,192
in ``steps``), and the reports are those of e6b98ec, since the bench
compares them with the model's. The tracker comparison (1,000,000 cycles,
0 mismatches), the random run's short draw (2,696 required words, 0 lost,
worst latency 23 cycles) and the sign-off's bench, mutant and coverage
checks of the top passed, with the survivors 17, 26, 92 and 108 as before.
``make sim-turn-bad`` failed as it must::

    turn check: at 30452000 ns the products changed in the cycle before the reference load
    TURN CHECK FAIL, 37 of 404 reference loads after a change
    FAIL bench patched dr8

Early sign-off of the placed draw 0 passed its constraint checks and noted
the new lines as exceptions that need the project's own proof::

    PASS  exceptions   3 of 3 items passed, 406 s
        note: not proved here, and so in need of the project's proof or assertion: the
        multicycle paths, or false paths inside one clock, at constraints/acq_top.sdc:189, constraints/acq_top.sdc:190
    PASS  sdc          50 of 50 items passed, 407 s

Synthesis draws
---------------

Each draw was synthesized and placed with the release's settings (``make
place-top`` with ``SYNTH_SEED`` 0 to 3, 4 threads each), in build folders of
their own, with the lane of this release. W is the placed timing report's
worst slack at SS with ideal clocks.

=====  ============  ===========  =============  ========================================================
Draw   Synth cells   W before     W after        Worst path after
=====  ============  ===========  =============  ========================================================
0      28,725        -8.1 (1)     +42.8          ``u_tracker.product_high_iq[3]`` to ``step2_flip``
1      28,743        +1.3         -34.0          ``u_arbiter.winner_lag_i[2]`` to ``u_frequency.x[15]``
2      28,648        -28.9        -2.1           ``u_tracker.reference_q_negative`` to ``step2_flip``
3      29,375        +27.1        -60.5          ``u_tracker.product_low_qq[5]`` to ``step2_flip``
=====  ============  ===========  =============  ========================================================

Paths start in ``u_control``, whose prefix is left out. (1) The last row of
the placement repair in r35; the other "before" figures are r33's. Every
draw has 4,055 flops, 4 fewer than before, and N met at every draw with at
least 332.8 ps.

The rounding is off the list at every draw. The default draw, which the
release uses, gained 50.9 ps. The other three now miss on other paths of
about the same depth: the flip's dot product of eight products under the
reference's signs (draws 2 and 3, and third at draw 1 with -28.9 ps), the
frequency unit's start from the normalised lag (draw 1), and at draw 3 the
estimator's multipliers as well (-57.5 ps on the per-bin pass). The draws
move every path by up to 60 ps, so the top's W after placement still rests
on the draw, and ``signoff/pending`` keeps its row.

Not checked here
----------------

The draws went through placement only. The release run r37 takes draw 0
through the tree, routing, the ECO and sign-off.
