r49: two function faults of release 1.5, their cases and mends
==============================================================

Two classes of input failed the requirements on the RTL of release 1.5
(commit 8571362, the RTL of b54db37). We wrote a requirement case for each,
played it on that RTL, then changed the reference model and the RTL
(36dc6c6). The case folders were generated from the mended model, and the
RTL of 1.5 was played on the same folders in a checkout of b54db37.

End marker after missed words before any report
-----------------------------------------------

``marker_unreported_w`` and ``marker_unreported_n`` hold nine frames each at
amplitude 80 and noise 0.8, in three patterns of faded words: 8 Ga words
with words 3 and 5 to 7 faded, 8 Ga words with words 3, 4, 6 and 7 faded,
and 10 Ga words with words 0 to 4, 8 and 9 faded, each at three carriers
between -190.25 and 195.75 steps a word. In every frame the end marker is a
hit after two or three misses, and no word of its TRACK has been reported
before it. On release 1.5 no field was estimated::

    ERROR: tb/acq_tb_equalizer.sv:150: equalizer at 64931.800 ns: case marker_unreported_w: 0 of 9 estimates seen
    ERROR: tb/acq_tb_equalizer.sv:150: equalizer at 121890.950 ns: case marker_unreported_n: 0 of 9 estimates seen

A turn over three or four words was tested only against the TRACK's last
reported frequency, so before the first report it was not tested at all,
and the marker was tracked as a Ga word. Every word that continues a
detection run now has its frequency measured as a hit's would be, from the
turn between peaks or from its lag, but sends no report, and until the
TRACK's first report the last measurement is the reference. The first try
measured the detecting word alone, and the model still lost the first two
patterns in W: the short block after the first window brought word 3's
result two cycles after the detecting word's, and that start drops the
measurement, because the angle units have not finished. The second word of
the run, 8 cycles before, had its measurement, so the run's words all take
part. A run that breaks or starts again drops the measurements before it.
The bridge after one missed word still asks for a reported frequency, so no
word that 1.5 tracked without a report is now reported, and every committed
case kept its reports. The control gained a known flag, a three-stage
valid line and the load of the frequency register, the tracker a
position-equal flag and the measurement's start (6 flops in all).

Gap close after a second tail
-----------------------------

``second_tail_w`` holds eleven preambles of 14 Ga words without ``-Ga``,
words 6 to 8 faded, noise free at amplitude 80. On lane 2 word 9 is the hit
after three misses and word 10's window covers three vectors. ``smp_valid``
is low before word 10's vector and the next one, which leaves a second tail,
and before word 11's vector, with gaps of 3 or 8 lines, at carriers of
-150.25 to 130.25 steps. Three preambles put the same pattern a word earlier
on lane 4, where the second tail follows word 9. On release 1.5 a required
word was lost in all eleven, and the report that stood for two words came
28 cycles after the first of them with half the carrier's turn::

    ERROR: ... case second_tail_w: word 11 (line 129, timing 2) has no report within 24 cycles
    ERROR: ... case second_tail_w: word 54 (line 726, timing 2) reported with frequency 23, expected 47 +- 8 (off by -24)
    report monitor: case second_tail_w, ... 66 required, 66 reported, 11 required without a report

The first tail's close moves the end of the block after the second tail to
9 vectors after the second tail's first vector, which can lie two vectors
past the next word's window. A gap close in that block tested the held-back
vectors against that end, so vectors that held part of the window opened the
next block. While the chain is pending the test and the tail's length now
take the window's last vector, and the vectors after it open the next block
as before. The model took the same rule, and in doing so showed that it had
cleared its chain flag before the test; the flag is now read first, as the
RTL's register is.

Checks
------

=======================================  ==========================  ==========================
Check                                    b54db37 (release 1.5)       36dc6c6
=======================================  ==========================  ==========================
``marker_unreported_w``, ``_n``          0 of 9 estimates each       9 of 9 each
``second_tail_w``                        11 required words lost,     every required word within
                                         6 frequencies 24 to 75      24 cycles, within 1 step
                                         steps off
bench runs with memory and turn checks   12 passed (r48)             12 passed
tracker compare                          passed (r48)                passed
random run, short draw                   2,696 required, 23 cycles   the same
model tests                              passed                      passed
=======================================  ==========================  ==========================

Every case that the model generates came out unchanged, bit for bit, and
the bad cases of the turn check failed as they must.

Model sweeps
------------

``scripts/model_sweeps.py marker-misses second-tail --jobs 4`` plays each
class over every pattern that the tracker accepts, on the mended model and,
with ``--model-dir``, on the model of release 1.5 (b54db37):

* ``marker-misses``: every pattern of faded words in 8, 9 or 10 Ga words and
  ``-Ga`` in which the first three words detect, the marker follows exactly
  two or three misses and no four words in a row are missed, 142 patterns a
  mode, at ten carriers from -250.25 to 250.25 steps a word, one position on
  each lane, noise free and at noise 0.8. A frame fails when its field is
  not estimated.
* ``second-tail``: 12 to 16 Ga words without a marker, two or three missed
  words before word ``k``, two gaps before consecutive vectors of the
  widened window of word ``k`` or ``k + 1``, from its first or second vector,
  and a third before the first or second vector of the next word's window,
  every combination of gap lengths 1 to 8 on every lane in W and N, with the
  carrier and the rest drawn from a fixed seed. A frame fails when a
  required word is lost or reported later than 24 cycles.

==============  =======  ==================================  ==================================
Sweep           Frames   release 1.5 model                   mended model
==============  =======  ==================================  ==================================
marker-misses   45,440   19,840 fields not estimated: 62 of  none, 75 s
                         142 patterns a mode, those with no
                         report before the marker, at every
                         carrier, lane and noise
second-tail     131,072  648 frames lost a word, 295 of      none lost or late, worst latency
                         them with a report 28 cycles late,  24 cycles (a window of three
                         all in W after three misses with    vectors), 100 s
                         every gap of 3 lines or more
==============  =======  ==================================  ==================================

The model never stopped on either. The second-tail sweep found no frame in
N that fails on release 1.5 with these placements, and marker-misses judges
the estimate only, not the reports' fields.

Layout of the mend
------------------

``make route-top`` on 76b0a11, in the working checkout with the lane of r48,
laid out the new top once to judge it before the release run. Synthesis gave
29,757 cells and 4,069 flops, 6 flops more than r48. W in the flow's own
reports (SS, ps):

=====================  =========  =========================
Stage                  r48        76b0a11
=====================  =========  =========================
placement              +51.0      +7.1
clock tree, repaired   +3.8       +2.1
global route           +14.3      -14.4
detailed route         +2.6       +4.3
ECO, margin 5          +30.6      +13.9
ECO, margin 25         n.r.       +23.5, 22 cells resized
=====================  =========  =========================

Placement's repair started from -828 ps on the tracker's turn products, where
r48's draw started from -511 ps on the phase unit, and its last W paths after
the ECO lie on those products, the report's frequency field, the FFT's
butterfly and the frequency unit, none of which the mend touched. The ECO's
setup repair kept only 5 ps in hand, which was enough while routed W stood
near +30 in r48 but left +13.9 here, against the top's target of +25 at
sign-off, which reads about 8 ps above the flow. The ECO now keeps 25 ps
(17de53d), and its run on the same routed database ended at +23.5 with no
DRC and hold at +10.2 ps at FF. N, shift and capture stayed above +250 ps.
