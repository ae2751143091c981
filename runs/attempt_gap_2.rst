Gap close, attempt 2: the held-back vector is dropped
=====================================================

Attempt 1 kept every report of ``gaps`` and ``gaps_n`` within the limit, but
the vector that a gap close leaves out joined the next block. When a word
had moved one sample later into that vector, the next block held two peaks,
and in N the model reported the moved word 36 cycles late and lost the word
after it.

The vector is now left out of both blocks. After a gap close the scheduler
marks the next valid vector, which is the held-back one, as a block end of
its own, and its FIFO entry carries a new "dropped" tag. The lanes treat it
as an ordinary one-vector block. The control pops its FIFO entry when its
record wins arbitration but passes it to neither the tracker nor the two
CORDIC units, so it changes no ``prev``, run or miss count. The next block
starts one vector later and still ends one word after the closed one. The
lane is the same as in attempt 1. The model drops the vector in the same
way, and its new tests cover gaps of 1, 4 and 16 lines after a word in both
modes and the two cases that the gap close cannot mend. The expected
reports of every case came out as in attempt 1, so no case file changed.

Results::

    acq_top  PASS  bench  18 of 18 items passed
    acq_lane PASS  bench  17 of 17 items passed
    review run: report latency at most 23 cycles, gaps included
    model: 83 passed, 4 xfailed

On the final commit, with the tag named ``dropped``, the lane's sign-off
checks of the function and the top's coverage::

    acq_lane PASS  mutants   2 of 2 items passed
             note: all: 86.7% by the design's own bench alone
             note: control: 100.0% by the design's own bench alone
    acq_lane PASS  coverage  3 of 3 items passed
    acq_top  PASS  bench     18 of 18 items passed
    acq_top  PASS  coverage  3 of 3 items passed

==========================  ==================  ==================
Check                       r14 (frozen lane)   Attempt 2
==========================  ==================  ==================
lane mutants, all           30 of 30            30 of 30
lane mutants, control       20 of 20            20 of 20
lane lines and branches     100% and 100%       100% and 100%
top lines and branches      not recorded        98.8% and 98.5%
==========================  ==================  ==================

Mutants on the new lane logic (the end flags' flush, the record on the end
flag alone, the position enable) are among those caught, by the ``dr6``,
``dr8`` and ``review`` runs.

With the dropped tag ignored in a copy of the control (``result_valid =
winner_valid``), the review run fails on the dropped block's record, which
restarts the CORDIC units::

    case gaps: report 1 is 026206281683, expected 02620321d503 (timing 3/3
    phase 45/938 frequency 197/100 magnitude 1220/1220 end 0/0)

With the gap close taken out of the model (a close after 10^9 idle lines),
the new tests for 4- and 16-line gaps and for the later step fail, 6 of 8,
and the 1-line ones pass.

A word that steps across a vector boundary next to the gap, in the model,
with a 4-line gap (latency is 20 cycles plus the lines from the word to its
block end):

=====================================  ======================  ======================
Case                                   Attempt 1               Attempt 2
=====================================  ======================  ======================
no step, gap after the word            23 cycles               23 cycles
step later into the held-back vector   W: word lost.           W and N: word lost,
                                       N: word 36 cycles       the rest on time
                                       late, next word lost
step earlier, gap right after it       26 cycles (38 at 16)    26 cycles (38 at 16)
=====================================  ======================  ======================

The earlier step cannot be mended by a close on time. ``tp`` and the sample
after it are in the vector behind the gap, and the block must see them
before it can tell that the word is the one before them. In N the lost
word's block has a weak lag, and the flip test on the next word can take it
as the end marker, as with stepped words in mode N. The model test then sees
the field taken two words early. Both cases are in the specification's known
limitations, and no bench case holds them.

For timing, the lane adds an OR in front of the block-first and position
enables and a flush on the eight end flags, all between registers. The top
adds a 2-bit idle counter and one OR in front of the existing 16-bit
compare, and an AND of ``winner_valid`` with the FIFO head's dropped bit,
which starts the tracker and the CORDIC units. The head's index already
drives ``head_first`` into the tracker's adder.

The lane was synthesized (``make synth-lane``, 4 threads) from this commit and
from the frozen RTL, with no layout after it:

==================  ==========================  ==========================
Lane synthesis      Frozen RTL                  Attempt 2
==================  ==========================  ==========================
WNS in W            -104.9 ps                   -62.3 ps
TNS in W            -20,458 ps                  -2,577 ps
worst endpoint      ``pk_offset[0]``, from      ``u_lag.real_same[15]``,
                    ``ctl_clear``               from ``u_word128.ca_i[1]``
==================  ==========================  ==========================

The frozen lane's worst path in synthesis ran from ``ctl_clear`` to the
``pk_*`` load enable, which loses its valid term in this change. Synthesis
slack before placement has differed from the routed lane's by far before
(r01 against r14), so this says only that the change adds no new worst path.

Not run: the top's mutants and coverage, gate-level simulation, the top's
synthesis, layout and timing at either level.
