attempt_flip_2: flip from the turn between peaks
================================================

The reason for the change is the failing cases of the first attempt:
``dr1_n``, ``step_end_w`` and ``step_end_n`` give no estimate. The half turn
of ``-Ga`` is still there when its lane lag is weak. It shows in the phase of
``Ca`` at the peak against the phase of the previous word's peak. We take
that turn, ``Ca * conj(pCa)``, for every block result, round it to one of
eight directions, and flag a flip when the next turn points against that
direction. Both factors are peaks, so the turn keeps the size of the metric
after a step. The reference counts only when the two blocks that built it
both qualified.

In the tracker the previous ``Ca`` replaces the previous ``nlag``. The eight
partial products of the turn take the place of the four lag products in the
first step, and the second step sums them and projects them on the
reference, which needs only adders and a sign. The reference direction is
set in the decision cycle. A result reaches the tracker at least two cycles
after the one before it, so the next result's second step always sees it,
and the decision latency is unchanged. The strong-lag test and its ports went
away. The lag is still normalised for the report's frequency field.

All cases other than ``dr1_n`` came out bit for bit the same from the model.
``dr1_n`` now expects two estimates, and the new cases went into the ``dr1``
run, which plays four cases. From the top bench (``--only design,bench``)::

    PASS  bench        18 of 18 items passed, 82 s
    bench: run dr1, 84 reports, 8 estimates, 25734 reads, ...
    figures: bench_samples_per_cycle=8 bench_cycles=12521 ... bench_report_latency_cycles=21 bench_estimate_latency_cycles=2654

=====================  ==============================  ==========
Case                   Before                          Attempt 2
=====================  ==============================  ==========
dr1_w                  pass                            pass
dr1_n                  -Ga without end flag, 0 of 2    pass, 2 of 2
step_end_w             -Ga without end flag, 0 of 2    pass, 2 of 2
step_end_n             -Ga without end flag, 0 of 2    pass, 2 of 2
other 11 runs          pass                            pass
model tests            3 failed, 71 passed, 4 xfailed  86 passed, 4 xfailed
=====================  ==============================  ==========

The old model's three failures are its committed-case tests of ``dr1_n``,
``step_end_w`` and ``step_end_n``, which it no longer reproduces.

The model was also run on 40 random frames per mode and noise level, with
random steps, offsets up to 8 MHz and word gains from 0.55 to 1.2, half of
them with an end marker. The old lag rule gave false end markers in N, the
turn rule none. In W the turn rule lost more end markers than the lag rule,
because a faded word next to ``-Ga`` that misses THRESHOLD takes away the
reference:

=============  =========================  =========================
Mode, noise    lag rule: false / found    turn rule: false / found
=============  =========================  =========================
W, 8           1 / 7 of 20                0 / 6 of 20
W, 14          4 / 9 of 20                0 / 4 of 20
N, 8           22 / 18 of 20              0 / 20 of 20
N, 14          19 / 16 of 20              0 / 20 of 20
=============  =========================  =========================

Not run: coverage, mutants, synthesis and timing of this attempt.
