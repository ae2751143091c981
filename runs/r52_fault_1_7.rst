r52: the function fault of release 1.6, its cases and mend
==========================================================

On the RTL of release 1.6 (commit 0b8850d, the RTL of 48ec80f) an end
marker after missed words, before any report, was still lost in N where the
short block after the first window cut every measurement of the detection
run. We reproduced the fault's frame with the reference model, changed the
model until the frame and its class were estimated, changed the RTL the same
way (2802314), wrote requirement cases from the mended model (a0c78a6) and
played them on the RTL of 1.6 in a checkout of 48ec80f with the same case
folders. Everything below ran in the working checkout.

The fault and its class
-----------------------

In the fault's frame (N, 8 Ga words, words 3 and 5 to 7 faded, words 0 and
1 at lane 3 of vectors 3600 and 3616, word 2 and later at lane 4, -19.3
steps a word) word 2's block is two vectors long, and its result comes two
cycles after word 1's, in word 1's decision cycle. That start drops word 1's
measurement and cuts its phase, so word 2, one sample off, has no previous
phase either. The model of 1.6 lost the field, as the RTL did.

A first sweep of our own over the two patterns of the fault, with no move,
with a sample of move at one of words 1 to 3, at two of them or at every
word from word 1, either way, at every place against the first blocks and
at -19.3 and 135.25 steps (9,984 frames), showed how far the class reaches
on the model of 1.6: in N every move that left the detecting word or the
word before it one sample off lost the field at 37 of the 128 places (word
0 at samples 0 to 36 of a block), and double moves and drift were lost the
same way, since then neither word's phase survives.

Mend
----

Three tries ran on the model alone, judged by that sweep and a wider one
(patterns b and d to f, no fade, one fade, two fades; 34,944 frames), with
the reports compared word by word against the model of 1.6:

* Holding the frequency unit on the cut word's lag, where that word lies at
  the run's position: the fault's frame and every single move at the
  detecting word were estimated, but double moves and drift still lost the
  field at the same places in N (the cut word is stepped and needs its
  phase), and 8 W frames, where the short block follows the detecting word,
  stayed lost.
* Having the frequency unit take the run's second word's Ca again (a
  rephase) when the next result cuts it: every N frame was estimated, the
  8 W frames were not.
* Arming the detecting word as well, with a rephased hit in TRACK reported
  only when stepped: the W frames were estimated, but in 74 frames of each
  W pattern without a fade at the first place the hit two cycles after the
  detecting word, at its position, lost the report that release 1.6 gave it
  from its lag.

The mend that stands arms the run's second and third word (one word after
the last kept peak, with its previous phase finished). The first result that
starts the angle units within the armed word's six cycles has the frequency
unit take the armed word's Ca again, from the tracker's copy, in place of
its own lag. That result then has both phases: it takes its turn from the
armed word when it lies a word after it within a sample and near it in
metric, moved or not, and otherwise measures the armed word's turn from the
word before; in TRACK a hit among the others is followed without a report.
No report of the wider sweep was lost against the model of 1.6, and the
stepped hits two cycles after a detecting word in W, which 1.6 left without a
report, are now reported.

The control gained two flops (armed, rephased). The report's timing,
magnitude and end flag now go to the pins from the tracker's hit registers,
which takes 24 flops off the report register; the top's longer chain stood
at the plan's 2,000 before.

Cases on both RTLs
------------------

``short_block_n`` (ten frames) and ``short_block_w`` (four) are placed so
that the model of 1.6 loses each frame's field or required word given the
frames before it. On the RTL of 1.6, in the ``dr6`` run::

    ERROR: tb/acq_tb_equalizer.sv:150: equalizer at 92391.750 ns: case short_block_n: 0 of 10 estimates seen
    ERROR: tb/acq_tb_monitor.sv:134: report monitor at 99002.300 ns: case short_block_w: word 22 (line 6378, timing 17) has no report within 24 cycles
    ERROR: tb/acq_tb_equalizer.sv:150: equalizer at 101767.300 ns: case short_block_w: estimate 0 ready 9001 cycles after its field
    report monitor: case short_block_w, ... 20 required, 18 reported, 2 required without a report, 0 reported late, ...
    ERROR: tb/acq_tb_equalizer.sv:150: equalizer at 111370.800 ns: case short_block_w: 2 of 4 estimates seen

On the mended RTL every one of the twelve bench runs passed, with the
report latency at 24 cycles at most (21 in ten runs)::

    report monitor: case short_block_n, words of tests/cases/short_block_n/words.hex: 98 listed, 0 required, 0 reported, ...
    report monitor: case short_block_w, words of tests/cases/short_block_w/words.hex: 45 listed, 20 required, 20 reported, 0 required without a report, 0 reported late, 0 reports unmatched, latency up to 21 cycles, frequency off by up to 2

The regenerated cases changed one report's frequency field by one step in
each of ``gaps``, ``threshold`` and ``workload_w``, and moved ``dr1_w``'s
first frame, which is placed from its first reported word. The tracker's
compare bench (``make sim-tracker``, with the new input tied low), its bad
case, the memory and turn checks and their bad cases, and the random run's
bad case behaved as before. The random long draw placed 28,757 words, 21,599
required, and reported 22,607: none required lost, none late, worst 23
cycles. The model's own tests passed (142, 4 expected failures).

Model sweeps
------------

``scripts/model_sweeps.py``, on the mended model and on that of 1.6
(``--model-dir``):

=================  ==============  =================================  =========================
Sweep              Frames          Mended model                       Model of 1.6
=================  ==============  =================================  =========================
short-block        43,008          6 detected and not estimated       1,482
next-word          4,608           8 of 1,536 W frames without a      442 of 1,536 W
                                   report for the word after the
                                   detecting word, none in N
marker-misses      45,440          0                                  n.r.
second-tail        131,072         0 lost or late                     n.r.
detection          213,696         seventh word at the latest in W,   n.r.
                                   sixth in N, as in r39
=================  ==============  =================================  =========================

The accuracy sweep (61,506 preambles of 16 words, carriers -1,600 to 1,600
steps a word) ran on the mended model too, since a rephased result's
frequency is a turn between peaks where release 1.6 took a lag: every report
lay within 8 steps of the carrier up to 272 steps a word in W and 672 in N at
38 dB, and up to 336 in N at 31 dB, the bounds that r39 gave; below 64 steps
a word 2 of 7,054 reports in W at 31 dB lay past 8 steps, and none gross.

Short-block covers CORR_BITS 8, 6 and 4; the 6 frames fail at each alike (2
each), all in W with word 0 at a block's first sample and the detecting word
a sample earlier. There the block after the detecting word's is two vectors
long and holds no word; it counts as a miss, and with three faded words
after the detecting word the loss exit ends the TRACK before the end marker.
The model of 1.6 lost these 6 too. The 8 W frames of next-word are of the
same kind: after that empty block the next word is a hit after one missed
word before any report. Both stay open (specification, Known limitations;
``signoff/pending``, word_after_detection_w).

Layout in the working checkout
------------------------------

``make route-lane lane-views route-top`` on 2802314's RTL, with the lane of
release 1.6 rebuilt from the same files. Synthesis gave 30,290 cells and
4,043 registers (4,065 in r51), and the top's chains 1,989 and 1,988 flops.
W at SS in the flow's own reports, ps:

=====================  =========
Stage                  W
=====================  =========
clock tree, repaired   +12.9
global route           -103.3
detailed route         +11.2
ECO                    +23.7
=====================  =========

Global route read the worst path from ``u_lane1``'s ``pk_lag_i`` into the
arbiter's lag normalisation (``u_control.u_arbiter.shift[5]``), through
three slew buffers of 87 ps each on the global routes' estimate; detailed
routing read +11.2 ps, which the ECO took to +23.7 with hold at +10.3 ps at
FF. N, shift and capture stayed above +259 ps. The release run (r53) lays
the top out again from a fresh clone.

Sign-off's function checks on the working checkout
--------------------------------------------------

``signoff run signoff/acq_top.toml --only function`` on that layout and
RTL: design, bench (18 items), coverage, gatesim (24 items) and mutants
passed (SIGNOFF PARTIAL, the other checks not run). The mutants' survivors
are 17, 26 and 99 as in r51, and 99 is again ``report_on_track`` inverted,
which the specification argues (section Verification).
