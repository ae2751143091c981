attempt_step_1: tail blocks and the turn for stepped words
==========================================================

Release 1.0 failed the new ``steps`` run in all three of its cases, in both
modes. In ``step_gap_w`` and ``step_gap_n`` a word that moved one sample later
into a guard vector held back by a gap got no report (words 7, 15 and 23), and
a word that moved one sample earlier before a gap was reported 25, 26 and 38
cycles after its last sample for gaps of 3, 4 and 16. In ``step_freq_w`` and
``step_freq_n`` the frequency of a stepped word was off by up to 91 steps in W
and 163 in N on a required ``Ga`` word, and by about half a turn on a stepped
end marker.

The first attempt (commits f6d09a9 and 2fcdd87) changed the model first and
then the scheduler, tracker and control:

* The vector that a gap close holds back now ends a tail block whose result is
  taken when the closed block misses in TRACK. The closed block is then put
  aside with the previous peak restored, and counts no miss.
* In TRACK with ``tp`` on lane 0, a gap that holds back the last two vectors
  of a block closes it too, so a word that moved into lane 7 of the vector
  before is reported after 23 cycles.
* A word one sample from the previous result, with the two peaks ``near``,
  takes its frequency from the difference of the two phase angles.

Every old bench run passed with it, and the model reproduced all three
cases. It failed in four ways.

The chains. The change added 101 flops to the top, and the stitch of the
synthesized top gave two chains of 2,036 flops, over the limit of 2,000::

    scan stitch: chain 0 on scan_in[16] has 2036 flops

The second commit holds the report's position, magnitude and flags from one
hit to the next in place of their three-stage delay lines (75 flops), since
hits are at least a block apart. The chains then held 1,996 flops each.

The layout. A route of the top from the second commit (in the attempt's own
build, 18.5 minutes) closed shift and N but ended with W setup at -155.9 ps
after the ECO stage. The placed timing showed the cause::

    Startpoint: u_control.u_tracker.step1_valid$_DFF_P_
    Endpoint: u_control.u_phase.x[16]$_DFF_P_
    -343.23   slack (VIOLATED)

The tail's take came through the tracker's step flags into the start of both
CORDIC units, and the start selects their whole first rotation.

The bench. With the step cases written at the model's nominal decision
latency of 12 lines, ``step_gap_w`` and ``step_gap_n`` lost a word after each
gap of exactly 3 cycles. The lanes hand a record to the arbiter over two
cycles, and the tail's record came one cycle after the closed block's, so the
arbiter read the tail's record for the closed block. ``step_freq_n`` gave one
frequency 436 steps off, on the first aligned word, whose block followed the
discarded one by 2 vectors, before the phase CORDIC had finished that peak.

A model probe. A word that moves one sample earlier, followed by a gap of 6
cycles in W, made the decision fall between the realigned end and the one
before it. The old rule then moved the end on by a word and the next block
held two words, one of which was lost (model only, gaps of 3 to 19 tried in
both modes, only W at 6 lost a word).

The bench and the route also showed that the model's decision latency of 12
lines is not the engine's. Which way a realigned end falls next to a closed
block depends on it, and the RTL matched the model only at 14.

Not run: mutants, coverage, the lane, sign-off of either level.
