=============
Design review
=============

The plan was reviewed twice before design work, each time by reading and
arithmetic alone, with nothing simulated. Each review read only the
requirements and the plan, and worked concrete cases through it. The first
review gave findings DR-1 to DR-8, the second gave the cases SR-1 to SR-6.
The change after release 1.0 (the tail block, the close before ``tp``'s
vector and the frequency of a stepped word) was reviewed the same way, from
the requirements and the changed specification, and gave the cases ER-1 to
ER-9. Release 1.3 replaced the block rule at its cause (the window of each
block's word, specification section Block ends), and the new rule was reviewed
the same way, from the requirements and the changed sections, which gave the
cases RR-1 onwards (see `Block rule of release 1.3`_). The change of release
1.5 to the end-marker test and to tails of two vectors was reviewed the same
way and gave TR-1 to TR-5 (see `Changes of release 1.5`_). Every fix below is part
of the specification. The last column gives the outcome so far: the 12 runs of
the main testbench and the 3 runs of the lane's own bench pass at
``CORR_BITS = 8``, and so do the reset and mode-switch simulations. The
twelfth run, steps, holds the cases that were
open in release 1.0 under DR-6 and SR-6, and since release 1.3 the
requirement cases ``req_w1``, ``req_w2``, ``req_n1`` and ``req_n2``, one frame
for each of ER-1 to ER-7, DR-6 and the frames on which the model of 1.2
stopped. The random run (``make sim-random``) places frames of every class at
random. For DR-1, DR-6, SR-6 and ER-1 to ER-7 the outcome is that of the
release 1.3 RTL in the simulator, run records r33, r34 and r37, and every one
of these cases passes again on the RTL of release 1.5 (r48).

The bench runs are named by their test. The project's own scripts are the
mode-switch simulation (W to N to W under traffic on the zero-delay netlist,
with equalizer and modem models on the raw clocks), the four-state reset
simulation, the early sign-off on every mode at both levels, and the timing run
of the mux enables.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - DR-1
     - A word whose peak is in the last vector of a block ends one sample
       later and its peak falls into the next block's first vector. The block
       it left reports a sidelobe, and the word is reported after 27 cycles in
       W and 35 in N.
     - high
     - The block ends one vector after the peak's vector (the guard cycle),
       tracking moves the block end with the peak, and positions are compared
       modulo the word length. At detection the open block keeps its end, and
       the next one, which holds exactly one word, is the first aligned block.
       Latency is 21 cycles, 22 after an early move.
     - dr1 in W and N (lane 7 with a step of +1 sample per word, lane 0 with
       -1): one report per word with the right timing; workload_w and
       workload_n print the largest latency.
     - pass in dr1, workload_w and workload_n: 8 samples per cycle, report
       latency 21 cycles at most without gaps (release 1.3, where each block
       ends with its word's window instead of a guard vector). With gaps the
       worst over every bench case is 23 (see SR-6). The end marker is found
       in both frames of dr1_w and dr1_n, since the flip comes from the turn
       between peaks (see DR-6).
   * - DR-2
     - A reset turned off both enables of every clock mux, so ``clk_acq``
       stopped, no synchronous reset acted, and ``est_rvalid`` and
       ``rpt_valid`` stayed high through the reset.
     - high
     - Each mux runs on ``clk_w`` in reset. Each partition has a reset
       synchroniser on ``clk_acq`` with asynchronous assertion, and the valid
       outputs are gated by it.
     - four-state reset simulation in W and N; reset_acq and reset_apb (a
       reset during a read burst, the FFT and tracking, and an access in the
       first cycle after the release)
     - pass in reset_acq, reset_apb and the four-state reset simulation on
       the RTL and the synthesized netlist, in W and N
   * - DR-3
     - The constraints of mode w defined only ``clk_w`` and ``pclk``, so the
       ``clk_n`` flops of the nine muxes were unclocked, and shift left both.
       The constraint checks fail on the unconstrained endpoints.
     - high
     - All four clocks are defined in every mode and case analysis picks the
       path. The mux's own crossings are bounded with ``set_max_delay``, each
       with its reason, and there are no clock groups between ``clk_w`` and
       ``clk_n``.
     - early sign-off on every mode at both levels, with no unconstrained
       endpoint
     - pass: early sign-off of the placed lane (w, n, shift, mux, capture)
       and of the top (w, n, shift) finds no unconstrained endpoint (r04)
   * - DR-4
     - A field that starts at sample phase ``p+1`` spans 65 vectors. Writing
       the 65th vector whole puts the samples after the field over its first
       samples in the circular buffer.
     - high
     - The closing vector is written under the register file's bit mask,
       field samples only.
     - dr4: a field start at each of the 8 phases, in W and N, with
       ``est_rdata`` compared bit for bit with the model
     - pass in dr4, W and N: estimate latency 2,654 cycles
   * - DR-5
     - The octant of 512-point twiddles runs from ``m = 0`` to 64, and the
       table had no entry for 64 (nor for 192, 320, 448). ``W^0 = 1.0`` does
       not fit a 14-bit signed fraction.
     - high
     - The table holds ``m = 1..64``. The exponents 0, 128, 256 and 384 are
       made by swapping and negating, with no multiplier.
     - dr5: the FFT of an impulse at field sample 64, and a capture offset
       that makes the per-bin phase ramp hit ``m = 64``
     - pass in dr5, which the dr4 run plays
   * - DR-6
     - The report on ``-Ga`` showed its frequency half a turn off (+2 MHz read
       as -60.5 MHz in W), and reports kept leaving during the estimation
       field.
     - high
     - The sign flip is found from the turn between the ``Ca`` of two
       consecutive peaks, against the direction of the turn before it, with
       all three peaks within a factor of 8 in metric. That report is flagged
       and its frequency corrected by half a turn, and no report leaves in
       CAPTURE or ESTIMATE. A first fix used the lane lag, which is weak after
       a step of the timing, and lost the end marker in dr1_n and after a step
       just before ``-Ga``.
     - dr6: frames at +2 MHz in W and +1 MHz in N, the frequency of every
       report checked, the flagged one included, and no ``rpt_valid`` during
       the field; dr1 with step_end_w and step_end_n, a step after every
       ``Ga`` word, the last one included; steps (step_freq_w, step_freq_n),
       the frequency of every stepped word against the limit of 8 steps
     - pass in dr6 and dr1, W and N, with the end flag and the estimate of
       every frame. The frequency field of a stepped word came from a weak
       lag in release 1.0 (163 steps off in N, 91 in W). It now comes from
       the turn between peaks, and step_freq_w and step_freq_n report every
       required word with the frequency at most 3 steps off. Open: a stepped
       word after a miss. In ``req_n2`` (N, a word one sample earlier after a
       word faded to 0.15) release 1.2 reported it 90 steps off; release 1.3
       tracks it without a report, since it has no measured frequency, so the
       steps run misses that one required word (specification, Known
       limitations).
   * - DR-7
     - During the clock stop of a rate switch ``est_rvalid``, ``est_rdata``
       and ``rpt_valid`` held their last values while the neighbours kept
       clocking, so the equalizer saw repeated reads and an ``est_ren`` was
       lost.
     - medium
     - The ports go idle first: ``rpt_valid``, ``est_rvalid`` and
       ``est_ready`` low, ``est_ren`` ignored. Each mux holds the old clock
       for 4 edges after it sees the new select, so reads already accepted
       complete.
     - mode-switch simulation: every accepted ``est_ren`` gets exactly one
       ``est_rvalid`` within 4 cycles, no ``rpt_valid`` during the stop;
       rate_switch
     - pass in rate_switch and in the mode-switch simulation on the
       synthesized netlist: every mux output keeps phases of at least
       500 ps, gives 6 or 7 old-clock edges after ``rate_sel`` moves, and
       the engine restarts 13.8 to 18.7 cycles after the switch (r28)
   * - DR-8
     - At ``CORR_BITS = 6`` the value +127 rounds to 32 and wraps to -32, so a
       full-scale preamble gives a flat window and no peak. ``CORR_BITS = 4``
       wraps the same way.
     - medium
     - Saturate after rounding. At ``CORR_BITS = 8``, the value chosen, the
       samples pass unchanged.
     - dr8: full-scale preambles at ``CORR_BITS`` 4, 6 and 8 against the
       saturating model
     - pass at ``CORR_BITS`` 8 in the bench. 4 and 6 are checked in the
       model only.
   * - SR-1
     - Search resumes in mid-preamble and detects on word 7, word 8 and
       ``-Ga``. The only sign flip has passed, so tracking runs on into the
       field and takes the first negative lag product there as the end
       marker. The wrong samples are captured, and a bad estimate replaces a
       good one. A fade after detection does the same.
     - high
     - The flip is checked on the detecting block, which goes straight to
       CAPTURE. In TRACK an end marker counts only on a hit at the tracked
       position. Four misses in a row return to SEARCH without capture or
       swap. Fixed in the plan.
     - review (case loss): a fade after detection (no capture, front
       estimate kept) and a search that starts with ``-Ga`` as the third
       qualified block; rate_switch, where search resumes in mid-preamble
     - pass in review (loss) and rate_switch
   * - SR-2
     - Case analysis fixes every mux select, so the path from each enable
       flop to its clock gate is timed in no mode. If the clock reaches the
       enable flop 140 ps before the gate, the last pulse of a switch shrinks
       from 500 to 410 ps. The zero-delay mode-switch simulation cannot see
       it.
     - high
     - A timing run of our own without case analysis on the selects: setup
       and hold from every enable flop to its clock gate, for both clocks, at
       SS and FF with extracted parasitics.
     - timing run of the mux enables
     - lane: mode ``mux`` of the lane's constraints times each enable to its
       gate on both clocks; every whole sign-off of the lane has met it
       (r07, r11, r14). Top: mode ``mux`` is in the top's constraints and
       configuration. Its first run (r13) missed only on paths between a
       lane on one rate and the engine on the other, a fault of the
       constraints that was mended. The release run of 1.0 met it at every
       corner (setup +10.1 ps at SS, hold +13.3 ps at FF, r24), and that of
       1.1 meets it too (setup +4.8 ps at SS, hold +14.0 ps at FF, r28)
   * - SR-3
     - A reset in N switched the clock outside the handover. Clearing both
       enables at once cut a ``clk_n`` high phase short, and resetting each
       through its own synchroniser let the two clocks overlap. The SRAMs are
       on ``clk_acq``, and the twiddle and reference tables survive a reset,
       so they could be corrupted without any sign.
     - high
     - The reset only clears the N enable, whose clock gate ends the pulse at
       the next low phase, and forces the requested select to W. The W side
       enables through the normal break-before-make interlock. Fixed.
     - mode-switch simulation with resets in N at varied ``clk_n`` phases;
       four-state reset simulation in N; reset_acq
     - pass in reset_acq, in the four-state reset simulation in N, and in
       the mode-switch simulation with resets in N at six ``clk_n`` phases
   * - SR-4
     - ``est_ready`` was defined only for reset and rate switches. A swap in
       the middle of a 512-bin read gives the equalizer bins of two estimates,
       all marked valid, and it never learns that a new estimate exists.
     - high
     - ``est_ready`` is a level that is low for 4 cycles at every swap. Reads
       accepted before the fall return the old estimate, and the equalizer
       reads again when it rises. Fixed.
     - workload_w and workload_n, which read across several swaps and check
       that each read of 512 bins comes from one estimate; rate_switch
     - pass in the swap checks of workload_w, workload_n and rate_switch
   * - SR-5
     - Scan capture (``test_mode`` 1, ``scan_en`` 0, ``scan_clk`` on every
       register, the APB side included) is in no timing mode. Hold from the
       APB registers into ``clk_acq`` flops, and from lane to top through the
       ``scan_clk`` trunk, is unchecked, so good chips can fail capture
       patterns.
     - medium
     - A capture mode in the constraints, closed for setup and hold like the
       others.
     - early sign-off on every mode, capture included
     - lane: met in every whole sign-off since r11. Top: in its
       configuration since r13, whose run met capture at every corner
       (setup +334 ps at SS, hold +5.4 ps at FF) and found no unconstrained
       endpoint; flat timing across both levels meets it too (r13). The
       release run of 1.0 met it at every corner (setup +208.6 ps at SS,
       hold +13.3 ps at FF), and so did flat timing (r24). That of 1.1
       meets it too (setup +249.2 ps at SS, hold +14.0 ps at FF), and so
       does flat timing (setup +111.5 ps at SS, hold +13.1 ps at FF, r28)
   * - SR-6
     - The plan counted the window, the word128 delay, the lag and the block
       counter in cycles, so a gap in ``smp_valid`` had no defined effect. It
       could insert false samples, end blocks early, leave a hole in the
       field, or hold a block end past the latency limit.
     - medium
     - History, block position and capture advance on valid vectors only,
       and the pipelines never stall. A block whose last vector is held
       back by a gap ends on the gap's third cycle without it, and that
       vector is dropped, so a gap adds 2 cycles at most to a report.
     - review (cases gaps and gaps_n): gaps of 1, 4 and 16 cycles inside
       words and directly after them, in W and N, and model tests of the
       gap close; steps (step_gap_w, step_gap_n): a word that steps one
       sample either way next to gaps of 3, 4 and 16 cycles
     - passes, at 23 cycles at most with the gap cycles counted (25 and 37
       before the gap close), in the review run of r28. In release 1.0 a
       word that stepped one sample across a vector boundary next to the gap
       was lost, or late by the gap (38 cycles after 16). The tail block and
       the close before ``tp``'s vector mend both. In r28 the steps run
       passes: step_gap_w and step_gap_n report each of their 25 required
       words, none late, at most 23 cycles after the word. A word that moves
       earlier on every word, which release 1.2 left up to 38 cycles late, is
       in ``req_w1``, and with the block rule of release 1.3 every required
       word of it leaves within 23 cycles; so do the 2,696 required words of
       the random run's short draw (seeds 7001 to 7016).
   * - ER-1
     - W or N: a word moves one sample earlier, and gaps of 1 or 2 cycles
       come both after its vector and after the vector of ``tp``. Neither
       gap reaches a third cycle, so no rule closes the block.
     - medium
     - Release 1.3: the block ends with the vector of ``c + 3``, the last
       sample the word can take, so a word one sample earlier has no vector
       of ``tp`` to wait for after its own.
     - req_w1 and req_n1 (word 6 earlier, gaps of 2 after its vector and
       after the next); the random run
     - closed: 23 cycles at most (26 in release 1.2)
   * - ER-2
     - A gap of exactly 3 cycles makes the tail take two vectors, and a
       second gap of ``h`` cycles comes between them.
     - medium
     - Release 1.3: a tail is one vector. When that vector follows the close
       directly, the tail ends in the next cycle, alone or with the next
       vector, so a second gap no longer delays it.
     - req_w1 and req_n1 (word 6 later, gap 3 before its vector, 8 after it);
       the random run
     - closed: 22 cycles at most (30 in release 1.2)
   * - ER-3
     - A word moves one sample earlier at words 4 to 6, before the first
       aligned block has ended, with a gap of 3 or more after it. The close
       before ``tp``'s vector waits for the first aligned block.
     - medium
     - Release 1.3: the window follows every qualified result in SEARCH, so
       the blocks are aligned before the detection, and no aligned block is
       waited for.
     - req_w1 (word 6 earlier, gap 16 after it); the random run
     - closed: 23 cycles at most (38 in W in release 1.2)
   * - ER-4
     - The first aligned block is 2 vectors long and the word has moved one
       sample earlier into the discarded block.
     - medium
     - Release 1.3: no block is discarded; every result after the detection
       counts.
     - req_w2 and req_n1 (word 5 earlier in W, word 4 in N); the random run
     - closed: every required word reported
   * - ER-5
     - A gap close splits the open block that is discarded after a
       detection, and its tail holds the next word.
     - medium
     - Release 1.3: no block is discarded, and a tail is taken in SEARCH as
       in TRACK when its split block is put aside.
     - req_w2 (gap 3 before the vector before word 4's); the random run
     - closed: every required word reported, within 23 cycles
   * - ER-6
     - W: a hit after a closed block realigns to a vector that has just
       passed, so the end is kept, and the next word again lies two vectors
       before its block end with ``tp`` on lane 7.
     - medium
     - Release 1.3: a window move whose end has passed ends the block with
       the next vector, and the next block still takes the moved window.
     - req_w2 (word 7 earlier, gap 8 after it, gap 16 after word 9); the
       random run
     - closed: 23 cycles at most (37 in release 1.2)
   * - ER-7
     - SEARCH: a word's peak lies in the vector that a gap of 3 or more
       holds back. The tail is dropped in SEARCH, as in release 1.0, so
       detection comes a word later.
     - medium
     - Release 1.3: a split block in SEARCH whose result does not continue
       the run is put aside and its tail taken, as in TRACK.
     - req_w2 and req_n2 (gap 3 before the detecting word's vector, 8
       words); the random run
     - closed: detection on the third word, every required word reported
   * - ER-8
     - The example in Gaps in smp_valid moved a lane 3 peak to lane 0 of the
       next vector, five samples away.
     - low
     - The example now starts from lane 7.
     - the specification
     - fixed in the specification of release 1.1, which no run checks
   * - ER-9
     - Report latency said that no report leaves later than 24 cycles,
       while Known limitations gives 38.
     - low
     - The sentence now points to the cases that exceed it.
     - the specification
     - fixed in the specification of release 1.1, which no run checks

After release 1.3 one finding stays open: DR-6 for a stepped word after a
miss, which is now tracked without a report instead of reported with a wrong
frequency. ER-1 to ER-7 and the moving word of SR-6 are closed by the block
rule of release 1.3, each with a requirement case, and the random run places
their classes at random. The specification lists what stays open under Known
limitations.

The first review also asked how an APB write of one 32-bit bin reaches a
64-bit reference word that has no write mask. It goes through a holding
register on the APB side, as the interface specification describes. The apb
run covers it together with the other collisions of APB and engine, and
passes.

The first review checked and found to hold: the lane rotation and window, the
128-chip algebra, the FFT's one read and one write per cycle, the estimate
budget, lane and top area with the macro fit, the pin counts on every edge,
the timing budgets across the lane boundary with skew, uncertainty and OCV, the
insertion delay, the chain lengths, the IR split, and the 3-cycle read port
with the memory's derated access time.

Clock structure of release 1.2
==============================

The change of release 1.2 to the clocks and hold budgets (the lane's input
budget, the top's tree balanced again on routed wires, the memories clocked
ahead of the registers, and spare hold buffers removed on the routed top) was
reviewed the same way before its release run, by reading and arithmetic alone,
from the requirements, the specification and the change. It gave the cases
CR-1 to CR-6. The reviewed draft and the fixes that followed were tried in the
runs of r30, and the last column gives the outcome in the release run r31.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - CR-1
     - The draft moved each memory 60 ps ahead of the registers' mean at SS
       and tested the arrival at its buffer's input. A register file sat
       64.8 ps after the mean in r28, so it would move by at least 124.8 ps,
       while its worst input had 81.5 ps of setup; measured at the buffer,
       the file ended level with the mean. The hold gain at FF is only 0.575
       of that at SS.
     - high
     - Each memory is measured at its own clock pin and moved to 10 ps ahead
       of the mean, within a window of 12 ps that no level is climbed past.
     - tree stage's lines per memory; sign-off's W setup into the memories
     - in r31 the memories stood at 399.2 to 437.9 ps against the registers' 419.7 ps at the tree stage; their inputs kept 158.4 ps of setup in W at SS (81.5 ps in r28) and 17.5 ps of hold at FF in the flow's reading of the routed top, with 486 hold buffers at their pins and in their wrappers (1,985 in r28)
   * - CR-2
     - The clock check counts the memories' clock pins with the top's
       registers, so memories 60 ps early would take the skew across lanes
       and top to 69 ps plus the overshoot, over 100 ps for an overshoot of
       31 ps.
     - high
     - The offset is 10 ps. The clock check reports the memories as a group of
       their own and still judges the skew across with them.
     - clock check
     - passes in r31: across lanes and top 52.7 ps in W and N at SS and 25.9 ps at FF, with the memories at 429.5 to 469.9 ps in W at SS
   * - CR-3
     - A memory's buffer left at the memory hangs a long wire on the upper
       tree net, some 10 fF, which delays every register below that net by 4
       to 12 ps, and the move came after the padding that it upsets.
     - medium
     - The buffer moves beside its new driver, and the memories move before
       the branches are padded and the trunk balanced.
     - tree stage's lines; clock check's top spread
     - in r31 the top's registers spread by 34.1 ps in W and N at SS (clock check), within the release's target of 50 ps, where r28's spread by 19.2 ps
   * - CR-4
     - The balance on routed wires could pick a buffer that widens a gap, or
       remove a pad of 25 to 32 ps for a gap of 9 ps, and a residual gap over
       15 ps fails flat timing at the ECO's 20 ps port margins.
     - medium
     - A size is taken only where it narrows the gap, a pad is removed only
       where that narrows it, the step repeats up to three times while the
       gap exceeds 8 ps, and the ECO's port margins are 25 ps. A lane-side pad
       where the top is late and has no pad to lose is not made.
     - ECO stage's balance lines; flat timing in every mode and corner
     - in r31 the ECO's balance left gaps of -2.7, -1.1, -1.2 and +1.2 ps, and flat timing passed in every mode and corner (W at SS +24.5 ps, worst hold +2.5 ps in shift and capture at FF); the lane-side pad is open
   * - CR-5
     - A removed pad leaves the trunk buffer's merged net with its old wire,
       an open, and the pad's other net kept its dont-touch.
     - medium
     - Both of the pad's nets are released, and the trunk buffer's nets are
       routed again.
     - router's DRC and LVS at sign-off
     - no run has removed a pad yet: every gap in r30 and r31 was early, so the removal branch is untested; the router's check, DRC and LVS were clean in r31
   * - CR-6
     - Balancing only the engine's branch of ``scan_clk`` leaves the APB side
       60 ps early in shift and capture, which capture's APB to engine paths
       pay in hold.
     - low
     - The ``scan_clk`` branch to the APB clock's mux is balanced to the lanes
       in the same step.
     - hold in capture at FF
     - in r31 the APB branch got 46.4 ps at global route and 16.9 ps in the ECO, and APB to engine paths in capture kept 10.5 ps of hold at FF in the flow's reading

The review also worked, and found to hold: the broadcast into the lanes with
the lane's new input budget (at least +19.6 ps at the top from r28's +44.6 ps),
the broadcast's setup, the lane's sign-off budgets, the lane's 10 ps hold
margin (about +3.8 ps expected), the lanes' outputs into arbitration, memory
read data at FF, simultaneous read and write of a register file, the clock
mux's own flip-flops, the mux handover mode, the port budgets when memories or
gated branches move the mean, reset and rate switch with a lane a cycle from
the top, scan hops from the ingress, skew in a lane, and insertion.

Block rule of release 1.3
=========================

The block rule of release 1.3 (specification, sections Block ends and Gaps in
smp_valid) was reviewed before its RTL was final, from the requirements and
the changed sections only. The review worked the cases through a cycle model
of the rule's text, about 2.5 million placements in W and N (words that stay,
step once or drift by a sample a word, with gaps of 1 to 20 cycles at and
around the words), and gave the cases RR-1 to RR-5. The review worked the
text before the fixes in the fourth column; the last column gives the outcome
on the RTL in the simulator and on the reference model, and in the release
runs r37, r43 and r48 (release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - RR-1
     - W: word 1 on the first sample of a block one word long, word 2 one
       sample earlier. One block holds words 1 and 2, a later one holds no
       word, the detection run resets, and detection comes on word 6.
     - high
     - None in this release. The requirement counts the words after the
       detection, and those are reported. A run counted in words from the
       positions' difference would keep the detection on time; it changes
       the search and is left for a later release.
     - scripts/latency_classes.py (every word earlier from the first)
     - open: detection on the seventh word at three of the eight phases in
       W, every word after it within 23 cycles (specification, Known
       limitations)
   * - RR-2
     - N: words drift a sample earlier on every word, and one word fades
       below ``THRESHOLD``. The next word lies two samples from ``tp`` and
       misses, so do the next three, and the engine returns to SEARCH.
     - high
     - A hit may lie ``1 + misses`` samples from ``tp``, since a word moves
       a sample a word at most, the missed words included.
     - the random run (frame random_7009 lost words 5 to 9 before the fix)
     - closed: no required word lost in the random run's short draw
   * - RR-3
     - N: the first window finds its last vector passed, the block is kept
       open to the next vector, a gap closes it, and the tail takes the
       vector after the held-back one, which holds the next word. The tail
       is dropped because the split block was taken, and the word is lost.
     - high
     - Vectors held back past the window open the next block; a tail is
       made only where the held-back vector holds part of the window.
     - model sweep of words drifting from words 0 to 3 with a gap after the
       third word (23,040 frames, run record r33); the random run
     - closed: no word lost after the detection in the sweep
   * - RR-4
     - N: a word one sample earlier right after a missed word takes the
       lag's frequency, which joins it to the missed word's neighbour.
     - medium
     - Half the phase turn from the last hit, on the side nearer the last
       reported frequency. After two misses the word is tracked without a
       report.
     - req_n2 (DR-6)
     - closed for one missed word: the steps run passes; open after two
       (specification, Known limitations)
   * - RR-5
     - W: words drift from word 1, and a gap of 10 cycles follows word 3.
       The window is placed during the gap, after its third cycle, so no
       close comes; word 4's result follows word 3's by 5 cycles, and word
       4, stepped and required, gets no report.
     - medium
     - A gap closes the block on any of its cycles from the third on, as
       the RTL already did; the model now does the same. An input buffer for
       the angle units, which the review also proposes, is not made.
     - model sweep of words drifting from words 0 to 3 with gaps of 3 to
       16 cycles one to three vectors after the third word (23,040 frames)
     - closed in the sweep: no word lost after the detection. The short
       block at the first window remains (specification, Known limitations)

The review found no block longer than 9 vectors in W or 17 in N, no two
block ends closer than two cycles, and no window that never closed, and worked
through the classes that hold: a gap of 16 after a drifting word (20 to 23
cycles), gaps of 1 or 2 on both sides of a moved word's vector (22 or 23), a
gap of exactly 3 and a second gap inside the tail (21 to 23), moves at words 4
to 6 with gaps of 3 or more (23 at most), and a gap close in SEARCH with the
detecting peak in the held-back vector (the tail continues the run). The
review also noted the only class that no rule can serve: a word whose
competing sample lies behind a gap of four cycles or more, such as a word at a
half-sample timing, where the split block reports the sample it holds, which
may be one off. The testbench's words are whole samples.

Changes of release 1.5
======================

Release 1.5 tests the end-marker turn over three and four words against the
last reported frequency, and closes a tail of two vectors on a second gap
(specification, sections End marker and flip, and Gaps in smp_valid). The
change was reviewed from the requirements and the changed sections only, by
reading and arithmetic, before its RTL was final, and gave the cases TR-1 to
TR-5. The fixes in the fourth column followed. The cases of TR-1 and TR-2
were then played on the RTL of 46c037f, which the review read, and on the
RTL that mends them; the last column gives the outcome in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 16 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - TR-1
     - W, two misses: the window ``c = 5123``, ``r = 5`` covers vectors
       639 to 641, and a word one sample earlier lies in 639. Gaps of 2
       cycles after 639 and after 640 are each waited out, the block ends
       with 641, and the report leaves 26 cycles after 639 (25 with gaps of
       1 and 2, 2 and 1, or 1 and then 3).
     - medium
     - Idle cycles count from the cycle in which the block holds ``c - r``,
       over every gap, and the third closes it: 24 cycles at most.
     - window_gaps_w (steps run); the model sweep second_gap_w of
       ``scripts/latency_classes.py``
     - closed: the 8 frames of window_gaps_w gave 25 and 26 cycles on
       46c037f and 24 at most now
   * - TR-2
     - W, two misses, words one sample later: a gap of exactly 3 closes
       the first tail, the second tail waits two cycles and takes three
       vectors, and is read a cycle late. The next block's result restarts
       the angle units 5 cycles after it, so the stepped word in the second
       tail and the next word, one sample off, lose their reports.
     - medium
     - The open block after a second tail ends 7 vectors after it at the
       earliest, so the angle units keep their 6 cycles.
     - chain_restart_w (steps run); tail_gap_w (review run)
     - closed: on 46c037f neither word was reported in the 3 frames of
       chain_restart_w, nor word 9 in one frame of tail_gap_w; now every
       required word is, within 24 cycles
   * - TR-3
     - An end marker after two misses flips: section End marker and flip
       says a flipped hit is reported with the end flag, section The report
       that a hit after two misses is not reported.
     - low
     - The specification now says that such a hit sends no report and
       goes to CAPTURE all the same. Its frequency is not measured (the
       limitation of a word after two misses).
     - marker_fades_w and marker_fades_n, frames a and c (dr6 run)
     - closed: every field captured and estimated
   * - TR-4
     - The text did not say what becomes of the second tail when the
       split block is taken and the first tail dropped.
     - low
     - Both are dropped, except where the second tail took the vector
       after the window in SEARCH after a split block taken without
       detecting, which the existing rule decides. The RTL and the model
       already did so.
     - the model sweep second_gap_w (word 9 in the split block in 34,812
       frames)
     - closed: none of those frames lost or delayed a word; no bench case
   * - TR-5
     - Detection on the third word, the fourth word missed, the fifth a hit
       after one miss with no frequency reported before it, and three
       missed words before the end marker: its turn over four words is not
       tested, and the frame gets no estimate. The text said this needs a
       late detection.
     - low
     - Release 1.6 measures the frequency of every word that continues the
       detection run, without a report, and tests such a turn against the
       last measurement until the TRACK's first report.
     - marker_unreported_w and marker_unreported_n, and since release 1.7
       short_block_w and short_block_n (dr6 run); the model sweeps
       marker-misses and short-block
     - closed in release 1.6: none of the 18 fields was estimated on the
       RTL of release 1.5, and all 18 are now (run record r49). Release 1.6
       still lost the field where the short block after the first window
       cut every measurement of the run; release 1.7 takes the cut word's
       phase again in the frequency unit. The 14 fields and 2 required
       words of the short-block cases all pass on it, where the model of
       release 1.6 lost 12 of the fields and both words, and its RTL failed
       both cases in the simulator (run record r52)

The review also worked and found to hold: the rounding of ``k*f`` to an
eighth of a turn and its error of 25.3 degrees at most over four words,
within the carrier ranges of the accuracy rule and with reported
frequencies up to 30 steps off, the word count of the turn up to four words
in 10 bits in both modes, the known flag across CAPTURE, ESTIMATE and
SEARCH, a word in the first tail after second gaps of 1 to 20 cycles (24
cycles at most), a word in the second tail (21 to 23), the arbiter's records
of two tails, the window follow while a tail is due, the FIFO depth of 4,
and mode N, where no tail of two vectors meets a second gap.
