r40: release 1.3's function faults mended, and W after placement
=================================================================

Release 1.3 failed the requirements on six classes of input that its bench
did not hold (run record r38 gives each on the RTL of c5a17c9). We changed
the reference model first and then the RTL, in commits c4dccbb, 74c394b and
24ec54f:

* A hit at ``tp`` counts as on track only with no miss since the last hit,
  so after one miss it takes half the turn from the last hit, and after two
  it is tracked without a report.
* The end-marker turn joins the peak with the last kept one (a qualified
  result, in TRACK a hit). Its reference is the last turn between kept peaks
  a word apart, doubled across one result that was not kept, and none across
  two. A stepped word needs the previous result kept. On the end marker the
  half turn after one missed word takes the marker's half turn of sign out
  before halving (24ec54f, found by ``marker_fade``).
* The scheduler moves the block end in the cycle after the decision, and a
  miss in TRACK widens the window by a sample (a tail can then take two
  vectors).
* In SEARCH, a tail that took the vector after its window, after a split
  block that was taken, is decided as its own result when it is taken.
* A field whose first vector came before capture restarted is not captured.

Checks of the RTL
-----------------

Every bench run passed with the memory and turn checks, the new cases of
r38 among them, and the committed cases kept their reports. Six reports of
the step cases end their block a vector later, since the window now moves a
block earlier, which the bench does not read. The random run's short draw
(seeds 7001 to 7016) placed 3,592 words and required 2,696. None was lost
or late, and the worst latency was 23 cycles. The tracker matched its
reference, with the new rule applied to it as
``tests/cases/sims/tracker_kept.patch``, over 1,000,000 cycles, and its
quadrant bad case still failed. Products loaded in every cycle no longer
change before a reference load, because the previous peak now holds until
the decision, so the turn check's bad case loads them a cycle late instead::

    TURN CHECK FAIL, 45 of 412 reference loads after a change
    FAIL bench patched dr8

The sign-off's function checks on 74c394b passed, and the mutants met the
bars with survivors 17, 26, 91, 94, 99 and 100. On the bench with r38's
cases, 99 and 100 were caught by ``marker_fade``. ``kept_split_w`` answers
91. On a copy with 91 applied, B's detecting word reads as an end marker,
and every later word of B gets no report::

    case kept_split_w: word 14 (line 3236, timing 11) has no report within 24 cycles

94 makes the change of release 1.3's mutant 92 and is argued in the
specification.

W after placement
-----------------

The top's synthesis went from 28,709 to 29,731 cells and from 4,055 to 4,046
flops. Holding the previous peak as a kept copy and a candidate saves 30
flops against the copy that restored a split block put aside. W after
placement, ideal clocks, by synthesis draw:

=============================================  ==============  ==============
RTL                                            draw 0          draw 1
=============================================  ==============  ==============
c4dccbb, flip registered after the products    -63.6 ps        not run
flip in the decision cycle, kept chosen there  -69.5 ps        -200.1 ps
kept settled a step ahead, with the flush      +2.4 ps         +3.9 ps
74c394b, kept settled a step ahead alone       +18.9 ps        +48.6 ps
=============================================  ==============  ==============

The first worst path ran from the turn products through the dot product to
``step2_flip``, the path that draws 2 and 3 of release 1.3 missed. We read
the flip in the decision cycle instead, the second after the products were
loaded, under the same two-cycle exception as the reference, now extended to
the state, run, capture arm and field start and end flag. The turn check
holds the products, the reference and both peak comparisons stable in the
cycle before every decision. The choice of the previous peak for a result
that arrives in the decision cycle of the one before then became the worst
path, from the decision's qualification through the operand mux of the eight
multipliers. ``step2_kept`` is therefore set from the step-1 cycle, and only
it drives the mux. Draw 0's worst path is still that mux (+18.9 ps), and
draw 1's lies in the estimator.

A whole ``make signoff`` started on 74c394b in the working checkout gave
the top's ECO W -15.3 ps (TNS -39.0 ps) in the flow's own timing. The flow
then rebuilt the top's stages on the later RTL while the run was still going,
because stages follow their inputs' content, and that layout's ECO read
W +46.1 ps. We stopped the run, since its checks would have mixed the two
layouts, and started the release run on a fresh clone instead (r41). The
first layout's worst W path was not kept.
