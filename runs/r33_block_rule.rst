r33: the block rule, diagnosed and replaced
===========================================

Release 1.2 lost or delayed reports of words next to gaps in ``smp_valid``
whenever the word had moved by a sample. The testbench's requirement cases
(``req_w1``, ``req_w2``, ``req_n1``, ``req_n2``) and its random run were
committed failing against the 1.2 RTL first. On 1.2 the random run's short
draw (seeds 7001 to 7016, 256 frames) left 288 of 2,696 required words
without a report and gave a worst latency of 36 cycles, and the cases lost
up to 13 required words each, with reports up to 86 cycles late. The
reference model of 1.2 also stopped with an error on six frames of
``scripts/latency_classes.py``.

What a decision needs
---------------------

A report leaves 20 cycles after the last vector of its word's block, so the
24-cycle limit leaves 4 cycles between the word's vector and its block's end,
gaps included. The block must hold the word's peak and no other word's. In
TRACK a word lies within a sample of the word before it, so the samples that
a decision needs are those where the word can lie: the expected position and
one sample either way for each word whose result has not been decided when
the block's end is fixed. In W that is two or three words (a decision comes
about 14 cycles after its block ends, blocks are 8 cycles long, and a tail
waits 3 cycles more). Seven samples span two vectors at most, so the block
can always end within one vector of the word, and a gap after the word never
hides a sample that the decision needs once the block holds the first of the
seven.

Why 1.2 was late
----------------

1.2 ended each block one vector after the peak vector of the last hit, and
moved that end by one vector per hit, reaching the block after next in W.
A word that moves earlier on every word therefore ran ahead of its block end
by a further vector, and the gap close, which fired only when the held-back
vectors were the block's last one (or last two with ``tp`` on lane 0),
did not apply: the report waited for the gap (``22 + g`` cycles, 38 with a
gap of 16). Each later rule mended one placement: the close before ``tp``'s
vector waited for the first aligned block (ER-3), a realignment to a vector
that had just passed was dropped (ER-6), a tail of two vectors could be
split by a second gap (ER-2), gaps of 1 or 2 cycles on both sides of ``tp``'s
vector added up (ER-1), and the blocks in flight at a detection were
discarded with any word in them (ER-4, ER-5) while tails were dropped in
SEARCH (ER-7). The rule described positions relative to the last hit's
vector, while the decision needs the positions where the word can lie.

The rule
--------

The scheduler keeps the expected sample index ``c`` of the open block's word.
A block ends with the vector that holds ``c + 3`` and, on the third cycle of a
gap, as soon as it holds ``c - 3``; the vector still to come up to the
scheduled end is a one-vector tail, decided after the split block. Every
qualified result in SEARCH and every hit moves ``c``, so the blocks are
aligned before the detection, and every result after the detection counts.
The specification derives it in section Block ends.

Attempts
--------

Attempts 1 to 9 were judged on the reference model with
``scripts/latency_classes.py`` (the known late classes, required from the
seventh word) and 900 to 1,200 random frames of 12 to 16 words (stay, one
step, every word earlier or later, mixed; 1 to 5 gaps of 1 to 16 cycles
next to word ends and at random; W and N; every field phase), required from
16 lines after the third word.

=== ======================================================= ============================================
#   change                                                  outcome
=== ======================================================= ============================================
1   window of 2 samples, every result after detection       classes: 23 cycles at most, but 210 words
    counts, first window nearest the open block's end       lost in W every-word-earlier (two words in
                                                            one block)
2   first window on the first word inside the open block    21 words lost: a word moving on every word
                                                            was 3 samples off a window placed 3 words
                                                            before
3   window of 3 samples                                     classes: no word lost, 23 cycles at most;
                                                            random: 21 to 37 words lost in 600 frames
                                                            (a new window on a word whose window only
                                                            ended in the open block)
4   windows corrected by the difference within 3 samples,   random: no word lost, but the word after the
    a new window on the first word inside the open block    detecting word in W got the lag's frequency
                                                            after a short block (up to 1,739 steps off)
5   a block result waits for the phase unit                 no frequency error, 25 cycles at worst:
                                                            rejected
6   a word one sample off a result whose phase was cut      no word lost, 23 cycles at most, no
    short is tracked, not reported                          frequency error over 8 steps but one of 9
7   window moved one cycle after the decision, blocks of    bench runs bit-exact with the model; the
    two vectors at least, ends two vectors apart (three     first placement of the RTL missed W by
    after a gap close)                                      110.3 ps on ``vector_index`` to ``next_end``
8   window moved in two cycles (center, then end)           W after placement +36.8 ps (draw 0)
9   a hit may lie ``1 + misses`` samples from ``tp``        the RTL random run's frame random_7009 lost
                                                            words 5 to 9 after a word shared the
                                                            detecting block; now reported
10  a hit without a measured frequency is not reported      random_7009's word after the shared block
                                                            read 19 steps off; now tracked silently
11  after the review: half the turn from the last hit       DR-6's word in req_n2 within 8 steps, the
    across one miss (RR-4), no tail past the window         steps run passes; no word lost over 23,040
    (RR-3), a gap close from the third cycle on (RR-5)      drifting frames swept through the model
=== ======================================================= ============================================

Figures
-------

==================================================  =====================  ==========================
class (reference model, required words)             1.2                    1.3
==================================================  =====================  ==========================
every word earlier, gap after a word, W             38 cycles; end marker  23 cycles, none lost
                                                    only at 3 phases
every word earlier, gap after a word, N             38 cycles              23 cycles, none lost
ER-1 gaps of 1 or 2 on both sides                   26                     23
ER-2 second gap in a tail                           30                     22
ER-3 move before the first aligned block            38 (W)                 23
ER-6 realignment kept                               37                     23
the model's stop (six frames)                       error                  no error
random frames, model (1,200)                        not run                0 lost, 23 cycles at most
==================================================  =====================  ==========================

With every word moving from the first word, detection in W came on the
seventh word at three of the eight field phases (63 words that the classes
script requires from the seventh word were unreported, all before or at the
detection); every word after the detection was reported within 23 cycles.

On the RTL, the 12 bench runs match the regenerated cases exactly except one
word of ``req_n2``: DR-6, a word one sample earlier after a faded word in N,
reads 90 steps off (limit 8). The requirement cases give every required word
within 23 cycles. The tracker comparison (``make sim-tracker``) still shows no
difference over 1M cycles with the old tracker's counting held to the new
rule.

Reports that changed
--------------------

Over the 25 existing cases the model of 1.3 gives 409 reports against 347.
Every report of 1.2 is still given, with the same position, phase and
magnitude, except in ``dr1_w`` and ``dr1_n``, whose generator places each frame
so that its first reported word is on lane 7 or 0: the first reported word is
now an earlier one, so the frames moved by one or two samples and the
estimates changed with them. The 62 added reports are the words between the
detection and 1.2's first aligned block (one or two a frame in W, one in N).
Block lines come one cycle earlier where the peak is on lanes 0 to 4, since the
block now ends with the peak's own vector. Five frequency fields changed by
one step (``dr6_w``, ``gaps_n``, ``threshold``, ``workload_n``, ``workload_w``),
where the lag is summed over a block that now holds other vectors.

Layout
------

The first placement of the rule (attempt 7) missed W by 110.3 ps on the
scheduler, and the two-cycle window move (attempt 8) met it at draw 0 with
+36.8 ps. Draw 1 then missed by 81.9 ps on the tracker's turn products to
``step2_turn_i_on`` (two 36-bit sums, a 38-bit sum and the quadrant's compare
in one cycle), which was also the last row of the repair at draws 0, 2 and 3.
The turn is now registered and rounded in the decision cycle, when the
reference takes it, and the flip's dot product puts the reference's signs on
the products instead of negating the sums. The tracker comparison shows the
same outputs over 1M cycles. With the release's settings (``make place-top``
with ``SYNTH_SEED`` 0 to 3, 3 threads each, the lane's views of release 1.2),
every draw meets W after placement:

=====  =============  ===========  =========  ================================================
Draw   Synth cells    W at SS ps   N at SS    Last row of the placement repair
=====  =============  ===========  =========  ================================================
0      28,711         +48.4        +450.7     ``u_tracker.step1_comparable``
1      28,588         +49.5        +486.3     ``u_frequency.y[16]``
2      29,707         +50.3        +467.9     ``u_scheduler.center[11]``
3      28,728         +47.4        +483.4     ``u_fft.u_butterfly.real_cosine[25]``
=====  =============  ===========  =========  ================================================

Release 1.2 gave +48.6, +11.7, -43.0 and -3.1 ps at the same draws (r30). The
top's synthesized cells grew from 27,598 (r31) to 28,711 at draw 0: 72 turn
registers, the scheduler's window arithmetic and the tracker's reach.

Those 72 registers took the top's chains over the plan's 2,000 flops (r34),
so the release's RTL (commit e6b98ec) registers the turn's direction from
step 1 again and forms its four rounding sums from the products in one go.
At the same settings that RTL gives:

=====  =============  ===========  =========  ================================================
Draw   Synth cells    W at SS ps   N at SS    Worst path
=====  =============  ===========  =========  ================================================
0      29,774         see r35      see r35    see r35
1      28,842         +1.3         +449.9     ``u_tracker.product_low_qi[0]`` to
                                              ``step2_turn_q_on``
2      28,478         -28.9        +420.8     ``u_tracker.product_low_qq[0]`` to
                                              ``step2_turn_q_on``
3      28,769         +27.1        +442.3     ``u_arbiter.winner_ca_q[1]`` to ``u_phase.x[17]``
=====  =============  ===========  =========  ================================================

So W after placement still rests on the draw, now on the tracker's rounding
of the turn, and ``signoff/pending`` keeps a row for it. Registering the turn
met every draw but cost 72 flops that the chains cannot take; the rounding
could instead take two cycles, since the reference it feeds is read at the
next result's second cycle at the earliest, with a multicycle path that a
testbench assertion holds. That is not made in this release.

Not checked here
----------------

The draws went through placement only. Routing, sign-off, mutants and coverage
of the new RTL are in the release run's record.
