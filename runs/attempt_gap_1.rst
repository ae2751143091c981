Gap close, attempt 1: a held-back block end closes the block on time
====================================================================

The testbench case ``gaps`` now has gaps of 1, 4 and 16 lines inside words
and directly after words' last vectors, and the new case ``gaps_n`` has the
same in N. The bench used to take gap cycles off a report's latency before it
applied the 24-cycle limit. It now counts them, since the requirement counts
from the word's last sample at the pins. On the frozen RTL both cases fail::

    case gaps: report 1 latency 25 cycles (4 of them without a valid vector)
    case gaps_n: report 0 latency 37 cycles (16 of them without a valid vector)

The cause is the block end. A block ends one vector after its peak's
vector, and the scheduler only flags an end on a valid vector, so a gap
right after the peak's vector holds the block open and the report waits for
it. In TRACK that end vector is a guard. Only its lane 0 can hold a hit, and
only when ``tp`` is the last sample of a vector and the word moves one sample
later.

The change closes the block on the third cycle of such a gap. The scheduler
counts idle cycles up to 2, and when ``vector_index == next_end`` with
``smp_valid`` low for a third cycle it raises the block end without a
vector. The lane now takes ``ctl_block_end`` alone as an end: the end flags
are flushed like the valid flags, the record is sent on the end flag alone,
and the peak hold's position clears on it. The held-back vector then opens
the next block, which is one vector longer. Gaps of 1 and 2 lines close
nothing, so every other case's expected reports are unchanged, and only the
``reports.hex`` of ``gaps`` and ``gaps_n`` were regenerated. The lane bench
got random block ends 0 to 3 idle cycles after a block's last vector. Run on
the frozen lane it fails at once (``pk_valid 0 in cycle 238, expected 1``),
and it passes on the changed one.

Results::

    acq_top  PASS  bench  18 of 18 items passed
    acq_lane PASS  bench  17 of 17 items passed
    review run: report latency at most 23 cycles, gaps included
    lane bench, +seed=1, +seed=2, +seed=3 +clear_after=8: BENCH PASS (330 records at seed 1)
    model: 73 passed, 4 xfailed

======================================  =================  =================
Case                                    Frozen RTL         Attempt 1
======================================  =================  =================
``gaps``, largest latency               25 cycles (fail)   23 cycles
``gaps_n``, largest latency             37 cycles (fail)   23 cycles
other cases                             pass               pass, same reports
======================================  =================  =================

The model showed a weakness before any further run. When a word moves one
sample later into lane 0 of the guard vector while a gap holds that vector
back, the vector joins the next block, which then holds two peaks. In W the
word was lost. In N it was reported from the next block, 36 cycles late, and
the word after it was lost. Attempt 2 answers that.

Not run on this attempt: mutants and coverage, synthesis and layout.
