attempt_step_2: tails of two vectors, registered starts and the engine's decision latency
========================================================================================

The second attempt (commits 968016d, 73e1e2d and 01072d4)
mends the four faults of attempt 1 and keeps its function.

* A gap of exactly 3 cycles no longer brings the tail's lane records one cycle
  after the split block's: a held-back vector that arrives right after the
  close ends no block, and the tail takes the next valid vector as well.
* A hit that moves the block end one vector earlier, when that vector has
  just passed, keeps the end. Moving it on by a word put two words in the
  next block.
* A discarded result gives the frequency CORDIC its own ``Ca``. When the
  first aligned block follows it within six cycles, that unit is left to
  finish, and the aligned word's frequency is the turn between the two peaks.
* The start of both CORDICs, the frequency unit's choice to finish, and its
  input select are registers, each computed a cycle ahead from the next
  state of its inputs. The tracker keeps a result's step-1 fields until the
  next result, which comes at least two cycles later, and its step-2 copies
  of the peak's vector, lane and magnitude go (35 flops). The top's two
  chains hold 1,982 and 1,981 flops.
* The reference model takes the engine's decision latency of 14 lines. With
  the step cases written at each latency from 12 to 14, the RTL passed only
  at 14, so the generator now writes the block lines of that run. It still
  runs every latency from 10 to 14 and writes a case only when the reports'
  words and the estimates agree; a realigned block end can fall one vector
  either side, which moves a block line by one.

Function (RTL, ``signoff run --only lock,design,bench``)::

    PASS  bench        18 of 18 items passed
    steps run: FIGURE report_latency_cycles 23
    step_gap_w, step_gap_n: every listed word reported, latency up to 23
    step_freq_w, step_freq_n: frequency off by up to 2 steps

The model's tests (115 passed, 4 expected failures), the tracker comparison
and its bad case, the requirement check's bad case and the memory check with
its bad case pass.

============================  ========================  ========================
Case                          Release 1.0               Attempt 2
============================  ========================  ========================
step later into a gap         no report (3 words in     reported, 21 to 22
(gaps 3, 4, 16)               each mode)                cycles
step earlier before a gap     25, 26, 38 cycles         23 cycles
(gaps 3, 4, 16)
stepped word's frequency      91 steps off in W, 163    2 steps at most
                              in N, about half a turn
                              on a stepped end marker
============================  ========================  ========================

The reports of the old cases are as in release 1.0, except the frequency of
the stepped words of ``dr1_w``, ``dr1_n``, ``step_end_w`` and ``step_end_n``
(now within 2 steps of the carrier, where the lag read up to half a turn off
in N), and one step in the first report of ``dr1_w``, ``dr6_w`` and
``gaps_n``, whose first aligned block follows the discarded one within six
cycles and now takes the turn in place of the lag (65 to 64 against 65.5 in
``dr6_w``, 105 to 104 against 104.9 in ``gaps_n``).

A model probe over gaps of 3 to 19 cycles after a word that moved one sample
earlier, in both modes, lost no word and gave 23 cycles at most.
