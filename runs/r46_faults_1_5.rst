r46: two function faults of release 1.4, their cases and mends
==============================================================

Two classes of input failed the requirements on the RTL of release 1.4
(commit 7cdf068, the RTL of a6fb192). We wrote a requirement case for each,
played it on that RTL, then changed the reference model and the RTL
(bfb30d6).

End marker across two or three missed words
-------------------------------------------

``marker_fades_w`` and ``marker_fades_n`` hold 12 frames each of 10 Ga words
and ``-Ga`` with two or three words faded right before the marker (a: words
8 and 9, c: 7 to 9) or before the last Ga word (b: 7 and 8, d: 6 to 8). On
release 1.4 no frame of either case was estimated::

    bench: 0 of 12 estimates seen

In a and c the marker is a hit after two or three misses, and its turn from
the last kept peak spans three or four words, which the flip did not test.
In b and d the first word after the misses is kept across three or four
words, which cleared the one-word reference, so the marker's one-word turn
was not tested either. It was reported with end flag 0 and its frequency
half a turn off: 2099 against 50 at 50.25 steps, 2299 against 250 at 250.25
steps, 1781 against 3830 at -265.75 steps in W (1918 against 3966 at -130.25
steps in N). The engine then tracked the field and left through the loss
exit.

In TRACK a turn over three or four words is now tested against the last
reported frequency of the TRACK over as many words, rounded to an eighth of
a turn, and a kept turn over two to four words keeps the one-word reference.
The rounded one-word turn taken three or four times would do for three words
(its error of 26.6 degrees grows to 80) but not for four (106 degrees), and
at 256 to 302 steps a word a Ga word after three misses would read as the
marker. The directions of three and four words and a known flag are taken
at every decision, as the one-word reference, and join its two-cycle path
into the decision (8 flops).

Second gap inside a tail of two vectors
---------------------------------------

``tail_gap_w`` holds six preambles of 14 Ga words without ``-Ga``, words 6
and 7 faded, every word on lane 3 or on lane 4, with 3 invalid lines before
word 9's vector and 3, 6 or 20 after it. On release 1.4 word 9 was reported
25, 28 and 42 cycles after its vector in every frame: the tail of two
vectors ended only with its second vector.

A gap now closes the tail once it holds its first vector, and the second
vector stays due as a tail of its own. Two faults of our own came up on the
way, each in the two frames with a second gap of 3:

* Word 9 was lost. The second tail ended two cycles after the first (its
  vector came right after the close), so the arbiter's outputs already moved
  to its record in the cycle in which the first tail's result was read, a
  cycle after its record::

      hf=104 off=0 lane=3 metric=26216801     the first tail's record arrives
      hf=104 off=1 lane=3 metric=40           read a cycle later

  A tail after a tail now ends three cycles after it at the earliest, and
  the open block after such a split block four vectors after its scheduled
  end (1 flop).
* Word 9 was then reported 10 and 16 steps off. The second tail arrived in
  the first tail's decision cycle, and the control took it on the tracker's
  tail flag as it stood before that decision, so its start restarted the
  frequency unit. The control now takes a tail on the flag that the decision
  leaves.

Checks
------

=======================================  ==========================  ==========================
Check                                    7cdf068 (release 1.4)       bfb30d6
=======================================  ==========================  ==========================
``marker_fades_w``, ``marker_fades_n``   0 of 12 estimates each      12 of 12, no word lost or
                                                                     late, 21 cycles at most
``tail_gap_w``                           word 9 after 25, 28 and 42  24 cycles at most, within
                                         cycles                      1 step
bench runs with memory and turn checks   12 passed                   12 passed
random run, short draw                   2,696 required, 23 cycles   the same
random run, long draw                    21,599 required, 23 cycles  the same, 22,434 reported
top after placement, W / N               +65.8 / n.r. ps (r45)       +50.2 / +332.7 ps
top's scan chains                        1,994 and 1,993 flops       1,998 and 1,998 flops
=======================================  ==========================  ==========================

The tracker matched its reference over 1,000,000 cycles (2,858 reports, 54
captures), with the new rule applied to the reference as
``tests/cases/sims/tracker_turns.patch`` and the frequency inputs driven at
random. A copy that never tests a turn over three or four words differed in
18,270 cycles, and the bad cases of the turn check, the tracker compare, the
list of words and the memory check still failed as they must. Every case
that the model generates came out unchanged, and the model's tests passed.

Not checked here: the random run fades no word, so it forms no tail of two
vectors, and no case holds an end marker after missed words before the
first report of its TRACK (specification, Known limitations).
