attempt_flip_3: turn between peaks of comparable size
=====================================================

The second attempt made ``dr1_n``, ``step_end_w`` and ``step_end_n`` pass,
but its reference counted only when both of its blocks qualified. In a fade
the last ``Ga`` word can fall below THRESHOLD while its peak is still a good
measure of the phase, and the end marker was then lost: in the model's run
over random frames in W it found 4 and 6 end markers of 20, against 9 and 7
for the old lag rule.

The reference and the tested turn now count when the two peaks of each lie
within a factor of 8 in metric. The turn is then at least a third of the
larger metric, which is what a word next to a word gives in a fade and what
a word next to a block of noise does not give. The tracker keeps the
previous metric beside the previous ``Ca``. The two comparisons are made in
the first step, beside the THRESHOLD test, and the flag of the previous
turn is set in the decision cycle. The qualification no longer enters the
flip.

The model test ``test_fade_on_the_last_ga_word_keeps_the_end_marker`` fades
the last ``Ga`` word to 0.6, below THRESHOLD, in W and N. The rule of
attempt 2 fails it (no estimate, no end flag in either mode), and this rule
passes it. All committed cases come out of the model bit for bit as in
attempt 2, so no case was regenerated.

From the top sign-off run with ``--only design,bench,coverage``::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        18 of 18 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 186 s
    lines pass 98.563 % (at least 90), 960 of 974 covered
    branches pass 98.295 % (at least 90), 346 of 352 covered

The frozen design had 98.7% of lines and 98.5% of branches. One branch was no
longer reached: the restart of the detection run at 1 in the tracker, when a
qualified block in SEARCH lies away from the run position. Only the old
``dr1_n`` reached it, while it searched again through its fields after the
lost end markers. ``step_end_w`` now begins with two lone ``Ga`` words that end
3 samples before its first frame, so that frame's first word restarts the
run. After that change, in the final run::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        18 of 18 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 156 s
    lines pass 98.768 % (at least 90), 962 of 974 covered
    branches pass 98.58 % (at least 90), 347 of 352 covered

The uncovered items are then the same as on the frozen design. The 12 bench
runs take 21.8 s together in the simulator.

The bench figures are those of the frozen design: 8 samples per cycle, report
latency 21 cycles, estimate latency 2,654 cycles. The model tests give 89
passed and 4 expected failures. Over the same random frames as in attempt 2:

=============  =========================  =========================
Mode, noise    lag rule: false / found    this rule: false / found
=============  =========================  =========================
W, 8           1 / 7 of 20                0 / 10 of 20
W, 14          4 / 9 of 20                0 / 11 of 20
N, 8           22 / 18 of 20              0 / 20 of 20
N, 14          19 / 16 of 20              0 / 20 of 20
=============  =========================  =========================

The frames in W whose end marker is still missing were not analysed one by
one. Their word gains reach down to 0.55, and ``-Ga`` gives no flip where it
does not qualify.

The tracker alone was synthesized at the slow corner against a 1 ns clock,
with 100 ps on its inputs and outputs, before and after the change. Both meet
the clock, and in both the latest path ends at a first-step product register::

    old: 3164 cells, 387 of them registers, area 420.7; met with 6 ps to spare
    new: 4951 cells, 587 of them registers, area 675.6; met with 4 ps to spare

=====================  ==============================  ==========
Case                   Before                          Attempt 3
=====================  ==============================  ==========
dr1_n                  -Ga without end flag, 0 of 2    pass, 2 of 2
step_end_w             -Ga without end flag, 0 of 2    pass, 2 of 2
step_end_n             -Ga without end flag, 0 of 2    pass, 2 of 2
other bench runs       pass                            pass
tracker area           420.7 um2                       675.6 um2
=====================  ==============================  ==========

The top's mutant run (``--only mutants``), made once before and once after
the two lone words were added, catches as many as at the frozen design. Both
runs gave the same verdicts::

    PASS  mutants      2 of 2 items passed, 586 s
    all pass 93.333 % (at least 85), 28 of 30 caught
    control pass 95 % (at least 70), 19 of 20 caught (1 set aside)

The survivors are in the per-bin pass, a lane's reset synchroniser clock and
the FFT, none in the tracker.

Not run: the top's synthesis, layout and timing, gate-level simulation and
equivalence. The top's setup slack in W was +22.7 ps before this change and
has not been measured since.
