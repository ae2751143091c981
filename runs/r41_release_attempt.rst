r41: release attempt on 464891e, stopped on a lost word of the long random draw
================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 464891e
beside the working checkout, with an empty ``build/`` link. Every step but
one passed. The long random draw lost one required word, so the commit could
not be the release. We stopped the top's sign-off, which was still running
and had no bearing on the fault.

Summary of the run (seconds):

==================  =======  ======
Step                Result     Time
==================  =======  ======
lane-layout         pass         73
lane                pass        845
top-layout          pass        900
flat-timing         pass        168
clock-check         pass        124
cell-mix, bad case  pass          8
check-floorplan     pass         13
handoff and checks  pass        101
interface-check     pass          1
sims, sims-bad      pass         47
sim-random-long     FAIL        102
power-n             pass        204
top                 stopped
==================  =======  ======

The lane signed off (SIGNOFF PASS acq_lane, 27 passed). The top's ECO ended
at W +46.1 ps, N +137.0 ps at SS and hold +9.8 ps at FF in the flow's own
timing, and flat timing gave W +38.8 ps, N +66.4 ps at SS and hold +4.5 ps
at FF in shift and capture.

The lost word
-------------

::

    case ../../build/sims/random/cases/random_7058: word 139 (line 30460, timing 4) has no report within 24 cycles
    random frames: 128 runs, 28757 words placed, 21599 required, 22433 reported, 1 required without a report,
    0 reports at a wrong timing or twice, 0 reported late, worst latency 23 cycles

Frame 9 of seed 7058 (N) moves every word one sample earlier from word 3,
with a gap of 3 lines after the vector that follows word 2's. The reference
model of 464891e lost the word as well. Word 2 detected in a block that the
gap split, and the tail took the vector after the window, as the mend of
release 1.3's sixth fault lets it after a split block taken in SEARCH. The
tail held no word and was ignored, but its start had restarted the phase
unit three cycles after the detecting block's, before that block's angle was
done. Word 3, one sample off the detecting word, then had no previous phase,
so it had no measured frequency and was tracked without a report.

Commit 14853a3 arms no tail of its own after a detecting split block, which
drops that tail as release 1.3 did, and the split block's angle stays for
the next word. A split block that continues the run without detecting still
takes the tail that can hold the next word, which is the case of the sixth
fault. The long draw then passed on the RTL (21,599 required words, none
lost, worst latency 23 cycles), and so did every bench run and the model's
tests. The release run was started again on the new commit (r42).
