r38: testbench cases of release 1.3's function faults
=====================================================

Release 1.3 (the RTL of c5a17c9, unchanged since) fails the requirements in
six function faults: a hit at ``tp`` after a missed word reports the lag
across it (1), a faded word among the two before the end marker hides the
marker (2), a preamble that drifts a sample a word loses words after missed
words (3a, the block end moved a cycle late; 3b, the window not widened
after misses), a faded word followed by weak words makes a Ga word read as
the end marker in W (4), an end marker decided right after the return to
SEARCH arms a capture of a field that was never written in W (5), and a
3-cycle gap while a stale block window splits the blocks drops a word in the
tail (6). This run adds a requirement case for each, in W and N where the
fault occurs in both, and records what the RTL gives on them. The cases are
judged on the words and fields that the generator placed (tests/cases
README, Requirement cases), not on the reference model.

What was run
------------

``python3 model/make_cases.py`` rebuilt every case (26 s); the 29 cases
before this run came out byte for byte. Each bench run was
``scripts/sim_bench.sh`` on the RTL of this tree with the simulator at 2
threads, the run's plusargs as design.json lists them. ``scripts/sim_memories.sh
dr1 dr4 dr6`` ran the three changed runs with the memory and turn checks.
Both checks passed in all three (10,120, 7,880 and 4,112 reference loads; 26,
20 and 2 estimates with no table read outside one), and the bench failed in
all three, as below. The placement of fault 5 and the sweeps of faults 5 and
6 used a probe module bound into ``acq_tracker`` that printed the state
changes, each block result and each capture arm; it is not kept.

======================  ====  ===============  ==========================================
case                    run   fault            frames
======================  ====  ===============  ==========================================
``lag_miss_w``, ``_n``  dr6   1                8 phases with word 6 faded, 4 with words
                                               6 and 7 faded
``marker_fade_w``,      dr6   2                word 8 or 9 faded, 2 phases each
``_n``
``drift_miss_w``,       dr1   3a               word 11 faded at 4 phases, words 8, 11
``_n``                                         and 12 at 2
``drift_misses_w``,     dr1   3b               words 11 and 12 faded at 5 phases, and in
``_n``                                         W 2 noisy frames
``weak_flip_w``         dr4   4                8 frames, 30.25 to 80 steps a word
``late_marker_w``       dr4   5                A, B (marker 4 vectors early), C, B (2
                                               early), D
``stale_window_w``,     dr4   6                old window at 10, 8 and 6, new preamble
``_n``                                         at 18
======================  ====  ===============  ==========================================

Leads below are the plan's lead; word 0 lies on lane ``(lead + 7) mod 8``.

Fault 1: ``lag_miss_w`` and ``lag_miss_n``
------------------------------------------

Word 7 after one missed word is reported with the lag at seven of the eight
phases in each mode; word 8 after two missed words is exempt, but its report
is held to the frequency and fails at every phase tried::

    lag_miss_w: word 7 (line 87, timing 63) reported with frequency 198, expected 100 +- 8 (off by 98)
    lag_miss_w: word 19 (line 248, timing 0) reported with frequency 25, expected 100 +- 8 (off by -75)
    lag_miss_w: word 104 (line 1431, timing 63) reported with frequency 2017, expected 100 +- 8 (off by 1917)
    lag_miss_n: word 7 (line 175, timing 127) reported with frequency 201, expected 100 +- 8 (off by 101)
    lag_miss_n: word 116 (line 3184, timing 2) reported with frequency 1136, expected 100 +- 8 (off by 1036)

=====  ========================  ========================
lead   W word 7 (word 8)         N word 7 (word 8)
=====  ========================  ========================
0      198 (2017)                201 (1136)
1      25                        36
2      passes                    79
3      191 (1136)                189 (1136)
4      149                       passes
5      140 (1136)                116 (1136)
6      159 (1516)                158 (171)
7      164                       149
=====  ========================  ========================

Every other required word is reported, within 21 cycles.

Fault 2: ``marker_fade_w`` and ``marker_fade_n``
------------------------------------------------

In all eight frames the end marker is reported, without the end flag and
half a turn off, and no frame gets its estimate. Where word 8 is faded, word
9 (at ``tp`` after one miss) also carries the lag of fault 1 (250 and 4061 in
W, 258 and 270 in N)::

    marker_fade_w: word 10 (line 111, timing 63, end marker) reported with end flag 0
    marker_fade_w: word 10 (line 111, timing 63, end marker) reported with frequency 2098, expected 50 +- 8 (off by -2048)
    marker_fade_w: word 32 (line 6455, timing 63, end marker) reported with end flag 0
    equalizer: case marker_fade_w: 0 of 4 estimates seen
    marker_fade_n: word 43 (line 10064, timing 4, end marker) reported with end flag 0
    equalizer: case marker_fade_n: 0 of 4 estimates seen

The bench has no "no report" line for the marker here: the marker's word
does get a report, the one with end flag 0.

Fault 3a: ``drift_miss_w`` and ``drift_miss_n``
-----------------------------------------------

=================================  ==================================================  ==========================
frame                              W                                                   N
=================================  ==================================================  ==========================
word 11 faded, leads 0, 2, 4       passes                                              passes
words 8, 11, 12 faded, lead 5      word 15 no report                                   passes
word 11 faded, lead 6              word 14 28 cycles late at 30 for 60, words 15 to    passes
                                   17 and the marker no report, no estimate
words 8, 11, 12 faded, lead 6      as lead 6 above (27 cycles)                         as W (36 cycles)
=================================  ==================================================  ==========================

::

    drift_miss_w: word 90 (line 13106, timing 16) has no report within 24 cycles
    drift_miss_w, word 90 (line 13106, timing 16) reported 28 cycles after its line
    drift_miss_w: word 90 (line 13106, timing 16) reported with frequency 30, expected 60 +- 8 (off by -30)
    drift_miss_w: word 94 (line 13138, timing 20, end marker) has no report within 24 cycles
    equalizer: case drift_miss_w: 4 of 6 estimates seen
    drift_miss_n, word 109 (line 17330, timing 16) reported 36 cycles after its line
    equalizer: case drift_miss_n: 5 of 6 estimates seen

Word 0 on lane 5 (lead 6) is the phase of the fault in W. In N no frame with
word 11 faded alone fails; the one that does has words 11 and 12 faded, the
pattern of 3b. The block schedule runs on from frame to frame: in the first
sweep, eight frames in lead order, the lead 6 frame lost word 14 only, and in
every other order tried it also lost words 15 to 17, the marker and the
estimate. The order in the case puts the two frames that lose their
estimate last.

Fault 3b: ``drift_misses_w`` and ``drift_misses_n``
---------------------------------------------------

==================================  ======================================================  ==========================
frame                               W                                                       N
==================================  ======================================================  ==========================
words 11, 12 faded, leads 0, 3, 4   passes                                                  passes
words 11, 12 faded, lead 5          word 15 no report                                       passes
noisy, words 8, 9 faded, lead 5     word 12 no report                                       (W only)
noisy, words 8, 9 faded, lead 6     words 11 and 12 27 and 28 cycles late, words 13 to 17   (W only)
                                    and the marker no report, no estimate
words 11, 12 faded, lead 6          word 14 27 cycles late at 30, words 15 to 17 and the    word 14 36 cycles late,
                                    marker no report, no estimate                           the rest as in W
==================================  ======================================================  ==========================

::

    drift_misses_w: word 106 (line 16334, timing 16) has no report within 24 cycles
    drift_misses_w, word 106 (line 16334, timing 16) reported 27 cycles after its line
    drift_misses_w, word 107 (line 16342, timing 17) reported 28 cycles after its line
    drift_misses_w: word 113 (line 16390, timing 23, end marker) has no report within 24 cycles
    equalizer: case drift_misses_w: 5 of 7 estimates seen
    drift_misses_n: word 94 (line 13986, timing 20, end marker) has no report within 24 cycles
    equalizer: case drift_misses_n: 4 of 5 estimates seen

The noisy frames' detection is on time: words 4 to 7 are reported in both.
A sweep of the noisy frame over all eight leads lost words 4 and 5 at lead 0
(a late detection of the kind that the specification lists under Known
limitations, Detection when the first words move), so lead 0 is not in the
case.

Fault 4: ``weak_flip_w``
------------------------

All eight frames: word 7 is reported with end flag 1 and half a turn off,
words 8 to 13 and the marker get no report, and word 6 (at ``tp`` after the
missed word 5) carries the lag at seven of them::

    weak_flip_w: word 7 (line 87, timing 63) reported with end flag 1
    weak_flip_w: word 7 (line 87, timing 63) reported with frequency 2078, expected 30 +- 8 (off by -2048)
    weak_flip_w: word 8 (line 95, timing 63) has no report within 24 cycles
    weak_flip_w: word 14 (line 143, timing 63, end marker) has no report within 24 cycles
    weak_flip_w: word 6 (line 79, timing 63) reported with frequency 3986, expected 30 +- 8 (off by -140)

Each frame's capture starts after word 7, so the eight estimates handed over
are made from preamble samples; every one differs from its field's estimate
in almost every bin::

    equalizer: estimate 0 bin 0 is 014e049a, expected 071701ca
    equalizer: estimate 0 replaced after 0 bins were read
    equalizer: estimate 7 read back only in 0 of 512 bins

Word 7 reads 2078, 2090, 2092, 2100, 2106, 2113, 2122 and 2126 for carriers
of 30 to 80 steps.

Fault 5: ``late_marker_w``
--------------------------

The return to SEARCH was measured on frame A alone (9 Ga words and the end
marker, field at sample 832, closing vector 167, continuous ``smp_valid``).
The probe showed ``est_ready`` rising with line 2821 at the pins, the state
going from ESTIMATE to SEARCH at the next edge, and capture writing again
from vector 2821: the first vector written after the estimate is the closing
vector plus 2,654. That is the bench's own figure (``FIGURE
estimate_latency_cycles 2654``, the cycles from the field's last line to
``est_ready``), and the generator takes it as ``RETURN_VECTORS``.

With A's block window, blocks end on vectors that are multiples of 8, and
results are decided 15 lines after their block ends. Frame B's words on lane
5 of vectors 2801, 2809 and 2817 (the marker, 4 vectors before the restart)
are then decided at lines 2823, 2831 and 2839, the first three in SEARCH::

    PROBE line 2821 est_ready 1
    PROBE line 2822 state 3 -> 0 cap_vec 2821
    PROBE line 2823 result state 0 vec 2801 lane 5 pos 13 q 1 flip 0 det 0 ... run 0
    PROBE line 2831 result state 0 vec 2809 lane 5 pos 13 q 1 flip 0 det 0 ... run 1
    PROBE line 2839 result state 0 vec 2817 lane 5 pos 13 q 1 flip 1 det 1 ... run 2 cap 1
    PROBE line 2840 cap_arm fs 22542

The field starts at ``8*2817 + 6``, and its first 26 samples, in vectors
2817 to 2820, were never written. The second B, after C (closing vector 6048,
capture again from 8702), has its marker on vector 8700, 2 vectors before
the restart: decided at line 8719, the third in SEARCH, armed at
``fs = 8*8700 + 6`` with 10 samples unwritten. A, C and D are estimated as
usual. The bench, which expects the estimates of A, C and D only::

    equalizer: est_ready fell with no swap due
    equalizer: est_ready rose with no estimate due
    equalizer: estimate 0 bin 0 is 04f5fd0d, expected 07140059
    equalizer: est_ready fell with no swap due
    equalizer: est_ready rose with no estimate due
    equalizer: estimate 1 bin 0 is 053603fe, expected 02ba0693

The words of A, C and D are all reported within 21 cycles.

In N the same construction gives no fault. Sixteen placements of B's marker,
from 3 vectors before the restart to 12 after it, each after its own
estimated frame (two streams of 8 pairs), armed no capture whose field
started before the restart: in N the third result after the return belongs
to a word that arrives after it. No N case was added for fault 5.

Fault 6: ``stale_window_w`` and ``stale_window_n``
--------------------------------------------------

All three pairs fail in both modes: the new preamble's word 3, the word after
the detecting one, gets no report, and the first report is word 4's::

    stale_window_w: word 11 (line 197, timing 18) has no report within 24 cycles
    stale_window_w: word 26 (line 464, timing 18) has no report within 24 cycles
    stale_window_w: word 41 (line 731, timing 18) has no report within 24 cycles
    stale_window_n: word 11 (line 389, timing 18) has no report within 24 cycles

Before the case was made, the old position was swept with the new preamble
at 18 and the gap as in the case (W in two streams of 32 pairs, N in four):
the word went unreported with the old window at positions 5 to 10 of 64 in
W, and 5 to 10 of 128 in N. In N a gap
one vector earlier (3 lines after the vector 3 before word 1's) failed at no
position. In the W sweep every other pair reported word 3, which is why the
case requires it.

Bench times
-----------

Wall time of each run, simulator start and build included, one run at a
time, before and after the new cases:

=======  ============  ============  ==================
run      lines before  lines after   wall before, after
=======  ============  ============  ==================
dr1      26,450        106,354       1.25 s, 1.35 to 1.54 s
dr4      22,802        71,900        1.16 s, 1.13 to 1.38 s
dr6      6,594         44,526        0.90 s, 0.91 to 1.08 s
=======  ============  ============  ==================

All twelve runs of design.json one after another took 12.2 s before and
11.7 s after; the spread between repeats is of the same size as the change.

The model
---------

The generator's printout of release 1.3's model shows faults 1 to 4 on these
frames as well. ``model/test_model.py``, whose committed-case test
compares the model's estimates with ``estimates.hex``, fails on seven of the
new cases (``marker_fade``, ``drift_miss`` and ``drift_misses`` in W and N,
and ``weak_flip_w``), because the model of 1.3 loses or misplaces those
fields, and passes on the other five. It passes on ``late_marker_w`` because
the model's estimate takes 2,800 lines where the RTL's takes 2,654: the model
is in ESTIMATE from line 167 to 2967, past B's end marker at 2817, and
detects no B.

Not run
-------

The cases were not run on a mended RTL, which this tree does not hold. No
sign-off, layout, random run, mutant draw or coverage was run, and neither
were the make targets of tests/sims.mk other than through the two scripts
named above. The other ``test_model.py`` tests were not run.
