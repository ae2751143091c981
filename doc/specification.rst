=======================================
Antalaha-ACQ acquisition engine
=======================================

The acquisition engine sits in the receiver of a D-band single-carrier backhaul
link, one engine per polarization. It takes eight complex samples per cycle
from the ADC deserializer, finds the preamble of each frame and reports the
timing, phase, magnitude and coarse frequency of each preamble word to the
modem. When the preamble ends, it captures the 512-sample estimation field,
transforms it with a 512-point FFT, multiplies it by a reference spectrum and
leaves the channel estimate in a double buffer that the equalizer reads.

The engine is built in ASAP7 as the top level ``acq_top`` with eight copies of
one hardened partition, ``acq_lane``, one per sample phase, and eight SRAM
macros at the top. One layout runs in two rate modes: W at 1.0 GHz with 64-chip
words (8 GS/s) and N at 625 MHz with 128-chip words (5 GS/s). Both close at the
slow corner (SS, 0.63 V, 100 C).

The ports, the APB registers and the outcome wherever requests collide are
specified in the interface specification. The review findings and the tests
that cover them are in the design review table.

Frame format
============

A frame is a preamble of at least eight repeated words ``Ga``, one inverted
word ``-Ga`` that ends the preamble, the estimation field of 512 samples, and
then the data in cyclic-prefix blocks with ``Ga64`` guard words. A word has one
chip per sample, 64 chips in W and 128 in N. Chip 0 of a word is transmitted
first.

Golay pair
----------

The 64-chip pair comes from the usual recursion, starting from single chips::

   Ga1 = Gb1 = [+1]
   Ga(2n) = [Ga(n)  Gb(n)]
   Gb(2n) = [Ga(n) -Gb(n)]

For example ``Ga4 = [+1 +1 +1 -1]`` and ``Gb4 = [+1 +1 -1 +1]``. The lanes
correlate against ``Ga64`` and ``Gb64``. The 128-chip words of mode N are built
from them as ``Ga128 = [Ga64 Gb64]`` and ``Gb128 = [Ga64 -Gb64]``, so a lane
can form a 128-chip correlation from its 64-chip results and the same results
64 samples earlier. Two words of one pair have zero cross-correlation at zero
shift, so at the peak of a clean ``Ga`` word the ``Gb`` correlation is zero. We
use that to reject peaks that are not ``Ga`` words (see `Qualification`_).

Data flow and units
===================

Samples enter at the south pins as a vector of eight, with ``smp_valid``.
Sample ``s`` of a vector is ``smp_data[16s +: 16]``, with ``s = 0`` the
earliest in time, I in the low byte and Q in the high byte, both in two's
complement. The absolute index of a sample is ``8*vec + s``, where ``vec``
counts the valid vectors since the last lane clear (a reset, a rate switch or
``ctl_clear``). The count is 16 bits wide and is compared modulo 2^16.

The top registers each vector at the pins and broadcasts it to the eight lanes.
When vector ``k`` arrives, lane ``p`` looks at the eight samples that end at
absolute sample ``8k+p``, so the eight lanes together test each sample position
as the possible last chip of a word. Each lane correlates, squares and keeps
the largest magnitude of its phase in each block. The top picks the best lane,
decides whether the block holds a preamble word, measures two angles and sends
the report. In parallel the top writes each valid vector into the four data
memories, from which the FFT later takes the estimation field.

Lane
----

Every lane is the same module with no phase input. The top makes lane ``p`` see
its phase by wiring: lane input ``smp_data[16j +: 16]`` carries sample
``8k+p-7+j``, so ``j = 7`` is the newest sample. For example lane 2 receives
samples 3 to 7 of the previous valid vector and samples 0 to 2 of the current
one.

================ ====== ===================================================
Unit             Stages Operation
================ ====== ===================================================
window           1      Rounds each 8-bit I and Q to ``CB`` bits and shifts
                        the 64-sample window by 8 on each valid vector.
correlator       3      Four adder trees with fixed signs: ``Ca64`` and
                        ``Cb64``, I and Q separately.
word128          1      Passes ``Ca64``, ``Cb64`` in W and builds the
                        128-chip results in N.
magnitude        2      ``metric = Ca_i^2 + Ca_q^2``.
lag              beside Accumulates ``Ca(k) * conj(Ca(k-L))`` over the block.
peak hold        1      Largest metric of the block, its position, ``Ca`` and
                        ``Cb`` at the peak.
lane output      1      Registers the block record and ``pk_valid``.
clock                   Clock mux, clock gate and reset synchroniser.
================ ====== ===================================================

``CB`` stands for ``CORR_BITS``, held in ``acq_pkg``. It is 8, and 4 to 8 are
legal (see `Lane outline`_ for the choice), though the frequency field keeps
its accuracy at 8 only (see `The report`_). The widths follow from it:

============= =========== ========= =================================
Name          Formula     At CB = 8 Holds
============= =========== ========= =================================
CA64_BITS     CB + 7      15        ``Ca64``, ``Cb64``
CA_BITS       CB + 8      16        ``Ca``, ``Cb`` after word128
METRIC_BITS   2 CB + 14   30        metric
LAG_BITS      2 CA_BITS+4 36        block lag accumulator
OFFSET_BITS   5           5         peak position in the block
============= =========== ========= =================================

**Window.** Each I and Q byte ``x`` is rounded to ``CB`` bits as ``y = (x +
2^(7-CB)) >>> (8-CB)`` and saturated to ``[-2^(CB-1), 2^(CB-1)-1]``. At ``CB =
8``, the value in use, the sample passes unchanged. At smaller values the
saturation matters: at ``CB = 6`` the value +127 rounds to 32, which saturates
to 31, and -128 gives -32. The window holds ``w[0]`` to ``w[63]``, with
``w[63]`` the newest sample. On a valid vector it moves by eight places and the
eight new samples enter at ``w[56]`` to ``w[63]``.

**Correlator.** ``Ca64 = sum Ga64[i] * w[i]`` and ``Cb64 = sum Gb64[i] * w[i]``
over ``i = 0..63``, for I and Q separately. A word whose last chip is sample
``8k+p`` lines up with the window of lane ``p`` at vector ``k``.

**word128.** In W, ``Ca = Ca64`` and ``Cb = Cb64``, sign-extended. In N
(``ctl_word128 = 1``) the lane keeps ``Ca64`` for eight valid vectors and forms
``Ca = Ca64(k-8) + Cb64(k)`` and ``Cb = Ca64(k-8) - Cb64(k)``.

**Lag.** On each valid vector the lane adds ``Ca(k) * conj(Ca(k-L))`` to the
lag of the block, with ``L`` one word: 8 vectors in W, 16 in N. With
``a = Ca(k)`` and ``c = Ca(k-L)``, the real part is ``ai*ci + aq*cq`` and the
imaginary part ``aq*ci - ai*cq``. The first vector of a block restarts the sum,
and the sum includes the block's last vector. The history of ``Ca`` starts at
zero after a clear.

**Peak hold.** Positions count from 0 at the first valid vector of the block.
The first vector of a block loads the hold, and a later vector replaces it only
if its metric is strictly greater. The hold keeps the metric, the position,
``Ca`` and ``Cb``.

The last vector of a block arrives with ``ctl_block_end``. The lane then emits
the record on its ``pk_*`` outputs with a one-cycle ``pk_valid``. When a gap
holds back that vector, ``ctl_block_end`` comes alone in a cycle without a
valid vector and ends the block with the vectors it already has (see `Gaps in
smp_valid`_). ``ctl_clear`` clears all lane state. The exact port timing is in
the interface specification.

Top
---

The top is split into four modules around the lanes.

=============== ===========================================================
Module          Contents
=============== ===========================================================
acq_ingress     input register at the pins, broadcast registers with the
                lane rotation
acq_control     block scheduler, arbitration, qualification, lag
                normalisation, two ``acq_cordic`` units, acquisition states,
                report, rate-switch and reset restart
acq_estimator   capture, FFT, per-bin pass, estimate port and all eight
                memory wrappers
acq_apb         APB slave, registers on ``pclk``, the handshake into
                ``clk_acq`` and the agent on the acquisition side
=============== ===========================================================

The top also holds the clock mux ``u_clk_mux``, the ``pclk`` test mux and the
reset synchroniser ``u_rst_sync``. Kit cells appear only inside the wrappers
``acq_clock_gate`` (ICGx1_ASAP7_75t_R), ``acq_sync2`` (two-flop synchroniser),
``acq_reset_sync`` and ``acq_clock_mux``, one module per file.

**Ingress.** The input register takes ``smp_data`` and ``smp_valid`` at the
pins. The broadcast registers keep the current vector and the previous valid
one and hand each lane its eight samples. ``ctl_block_end``, ``ctl_clear`` and
``ctl_word128`` are registered alongside, so they reach the lanes with the
vector they belong to.

**Block scheduler.** A block holds one word: about ``V = 8`` vectors in W and
16 in N. The scheduler counts valid vectors at the input register and holds
``next_end``, a vector index. A valid vector whose index equals ``next_end`` is
the last of its block. The flag is registered with the vector into the
broadcast stage, where it reaches the lanes as ``ctl_block_end``. After a clear
the blocks are exactly ``V`` vectors long, the first ending at vector ``V-1``,
until a block result shows where the words are. From then on each block ends
with the vector that holds the last sample its word can take (see `Block
ends`_). A FIFO of depth 4 keeps the first vector index of each block, a
"split" tag and a "tail" tag until its record reaches arbitration. The split
tag marks a block that a gap close ended, and the tail tag the block of one or
two vectors that follows it. A tail that another tail follows counts as split
(see `Gaps in smp_valid`_). A block holds 2 to
``V + 8`` vectors (24 in N, at a new window), so ``pk_offset`` has 5 bits.

**Arbitration.** In two cycles the top finds the largest ``pk_metric`` of the
eight lanes. A tie goes to the lowest lane. The peak vector is
``kp = first vector of the block + pk_offset``, and the position of the peak in
the word is ``pos = (8*kp + lane) mod 8V``, 7 bits. ``8*kp + lane`` is the
index of the word's last sample.

**Angles.** Two CORDIC units measure the phase of ``Ca`` at the peak and the
angle of the normalised lag (see `The report`_).

**Estimator.** The boundary between control and estimator is a small set of
``clk_acq`` signals, all reset by the top's synchronised reset.

============ ===== =========================================================
Signal       Dir   Meaning
============ ===== =========================================================
cap_valid    in    vector valid, from the input register stage
cap_vec      in    16-bit vector index, the same count as the scheduler
cap_data     in    128-bit vector
cap_enable   in    1 in SEARCH, TRACK and CAPTURE
cap_arm      in    one-cycle pulse with ``cap_fs``
cap_fs       in    19-bit absolute index of the first sample of the field
cap_done     out   pulse: closing vector written, the FFT starts by itself
abort        in    rate switch: stop, no swap, back to idle
idle_port    in    rate switch or reset: ``est_ready`` low, ``est_ren``
                   ignored
est_busy     out   FFT or per-bin pass running (``u_ref``, ``u_twiddle``
                   owned by the engine)
est_done     out   pulse after the swap has completed
est_valid    out   a complete estimate is in the front buffer (STATUS)
est_front    out   front buffer (STATUS)
ld_req       in    one-cycle memory write request from the APB agent
ld_sel       in    0 twiddle, 1 reference
ld_addr      in    8-bit word address
ld_data      in    64-bit word (28 bits for a twiddle)
ld_ack       out   one cycle after ``ld_req``: written
ld_busy      out   one cycle after ``ld_req``: refused, engine busy
============ ===== =========================================================

The estimate port pins (``est_raddr``, ``est_ren``, ``est_rdata``,
``est_rvalid``, ``est_ready``) go straight to the estimator, which registers
them as the 3-cycle read port.

Report latency
--------------

Report latency counts from the pin cycle of the vector that holds the last
sample of a word to ``rpt_valid`` at the pins. The stages are the same in both
modes.

================================================ ====== =====
Stage                                            Cycles Total
================================================ ====== =====
input register, broadcast register               2      2
lane window register                             1      3
correlator trees                                 3      6
word128                                          1      7
magnitude                                        2      9
peak hold, lane output register                  2      11
arbitration                                      2      13
CORDIC, 12 rotations at two per cycle            6      19
report register                                  1      20
================================================ ====== =====

The table counts from the block's last vector, which is the word's own vector
or the one after it (see `Block ends`_), so with a continuous ``smp_valid`` a
report leaves 20 or 21 cycles after its word, or 22 in a window of three
vectors after misses. Idle cycles between the word's vector and the block's
last vector add their number, and the third of them ends the block, so the
block's report leaves 23 cycles after the word at most, or 24 in a window of
three vectors and in the block after a second tail. The tail of a split block
is decided after the split block, and its word leaves 22 cycles after its
vector at most, or 24 when idle cycles close a tail of two vectors.

The testbench prints the largest latency of every run, gap cycles counted.
The random run of the testbench (see `Verification`_) prints it over its
frames as well.

Acquisition
===========

Normal operation goes SEARCH, TRACK, CAPTURE, ESTIMATE and back to SEARCH.

=========== ============================================== ==================
State       What happens                                   Leaves to
=========== ============================================== ==================
SEARCH      Capture writes each valid vector. Each block   TRACK or CAPTURE
            result updates a run of qualified blocks.      at detection
TRACK       One report per hit. The block end follows the  CAPTURE on a
            peak.                                          flipped hit,
                                                           SEARCH after 4
                                                           misses or on a
                                                           field not
                                                           written
CAPTURE     Capture goes on until the closing vector of    ESTIMATE
            the field is written. No reports.
ESTIMATE    FFT, per-bin pass into the back estimate       SEARCH
            buffer, swap. No capture, no reports.
=========== ============================================== ==================

A block result is the arbitrated record of one block: lane, ``kp``, ``pos``,
metric, ``Mb``, the qualification ``q``, the normalised lag and ``flip``.
``CTRL.ENABLE = 0`` keeps ``run`` at 0 in SEARCH, so no detection is made. It
also returns TRACK to SEARCH at once, with no further report and no capture. A
frame in CAPTURE or ESTIMATE is finished normally.

Qualification
-------------

``Mb = cb_i^2 + cb_q^2`` of the winning lane. A block result is qualified when
``metric >= THRESHOLD`` and ``metric >= 2*Mb``. With THRESHOLD below the
metric of the input's noise, detections and reports without a preamble are
free (at THRESHOLD 0 even a block of zero input qualifies). Positions are
compared on the circle of one word::

   d(a, b) = min(|a-b| mod 8V, 8V - (|a-b| mod 8V))

So in W the last and first samples of a word are neighbours: ``d(63, 0) = 1``.

Search and detection
--------------------

SEARCH applies this rule to each block result::

   if q and (run == 0 or d(pos, run_pos) <= 1):  run = run + 1
   elif q:                                        run = 1
   else:                                          run = 0
   if q:                                          run_pos = pos

When ``run`` reaches 3 the engine has detected a preamble. It checks the
detecting block for the end marker (see `End marker and flip`_). If the block
is flipped, the end marker was the third word, and the engine goes straight to
CAPTURE without a report. Otherwise it goes to TRACK with ``tp = pos``.

Every qualified result in SEARCH also moves the block window of the scheduler
(see `Block ends`_), so the blocks already end with their words when the
detection is decided. The decision comes about 14 cycles after the detecting
block ended, when one or two later blocks have ended or are open. Their
results are decided in TRACK like any other, so the word after the detecting
one is the first that can be reported. No block is discarded.

Tracking
--------

In TRACK every block result counts. A result is a hit when ``q`` holds and
``d(pos, tp) <= 1 + misses``, because a word moves one sample a word at most,
the missed words included. On a hit the engine:

* sends a report,
* sets ``tp = pos`` and clears the miss count,
* moves the block window to the peak's sample index ``8*kp + lane``,
* checks the end marker.

A miss widens the block window by a sample instead (see `Block ends`_).

Block ends
----------

A report can leave only once the block that holds its word has ended, and the
table of `Report latency`_ gives 20 cycles from the block's last vector to
``rpt_valid``. The limit of 24 cycles therefore leaves 4 cycles between the
vector that holds a word's last sample and the end of the word's block, gap
cycles included. The rule below follows from that budget.

*Which samples the decision needs.* The block must hold the word's peak, and
it must hold no peak of another word. In TRACK a word lies within one sample
of the word before it, so the scheduler knows where a word can lie from the
last position it was shown, one sample either way for each word that has not
been decided yet. A block result is decided about 14 cycles after its block
ended. In W a block is 8 cycles long, so when word ``n`` is decided, the block
of word ``n+1`` has ended and that of word ``n+2`` is open. A tail waits at
least 3 cycles more, which can leave the block of word ``n+3`` open instead.
Counting one sample for every word between, the word of the open block lies
within ``WINDOW = 3`` samples of the position that the scheduler expects for
it, ``c``. In N a block is 16 cycles long, and the window is wider than it
needs to be there. A miss in TRACK moves nothing, so the next blocks are still
placed from the last hit, one more word back. The window's reach is therefore
``3 + misses`` samples in TRACK (6 at most), as the hit's reach is ``1 +
misses``, and 3 elsewhere. We write ``r`` for the reach below.

*Where a block ends.* A block ends with the vector that holds ``c + r``, the
last sample its word can take, and starts after the previous block's end. A
window of 7 samples covers two vectors at most, so with a continuous
``smp_valid`` the block ends with the word's own vector or the one after it,
and the report leaves after 20 or 21 cycles. After misses the window covers up
to 13 samples and three vectors, and a report can leave after 22 cycles.

*Gaps.* A gap between the word's vector and the block's last vector would add
its whole length. The gap cannot be waited out, but the samples behind it are
not needed either: once the block holds ``c - r``, the first sample the word
can take, its third idle cycle closes it, counted over every gap since then,
or a later one if the window moved during the gap (see `Gaps in smp_valid`_).
A window of three vectors has two vector boundaries, and gaps at both would
add up without the count. The word is then either in the closed block, whose
report leaves 24 cycles after the word at most, or in the held-back vectors,
which form a tail block of their own and are decided after the closed one. A
tail of two vectors that holds its first vector is closed by its third idle
cycle in the same way, and its report leaves 24 cycles after the word at
most. Before the block holds ``c - r`` the word
has not arrived, so a gap there delays no report. No sample that a decision
needs lies behind a gap, so no class of gaps and one-sample moves is late
under this rule.

*Moving the window.* Every hit in TRACK and every qualified result in SEARCH
shows a word's sample index ``a = 8*kp + lane``. The scheduler applies it to
the open block in the cycle after the decision:

* Before any position was shown, blocks are ``V`` vectors long, so the open
  block's span holds exactly one sample congruent to ``a`` modulo ``8V``, which
  becomes ``c``.
* Where ``a`` lies within ``r`` samples of ``c`` on the circle of one word,
  ``c`` moves by the difference.
* Otherwise a new train of words has begun, and ``c`` becomes the first sample
  congruent to ``a`` modulo ``8V`` that lies inside the open block and after
  ``a``.

The open block then ends with the vector of ``c + r``, or with the next vector
if that one has passed, and never before its second vector, because the lanes
hand a record to the arbiter over two cycles. The end moves in the same cycle
as the center, so with a continuous ``smp_valid`` the block of word ``n+2``,
which ends two cycles after word ``n`` is decided in W, already ends with the
new window. Where a block ends in that very cycle, it has set the next window
from the old center, and the end moves in the next cycle without a block end.
A miss in TRACK places the window again at its own center in the same way,
with the reach one sample wider. At every block end ``c`` moves on by one word,
and the next end is at least two vectors later (three after a gap close, whose
tail can take one vector more, and four where the tail has two vectors).

An example in W: ``c = 803`` (vector 100, lane 3), so the block ends with
vector 100, whose last sample 807 is at least ``c + 3``, and the window starts
at sample 800 in the same vector. A word at 803 leaves 20 cycles after vector
100. The next window is ``c = 867`` and ends with vector 108. If the word then
moves one sample later, to lane 4 of vector 108, its block still ends with
vector 108, and ``c`` becomes 868 for the block after. With ``c = 806`` the
window covers samples 803 to 809 and the block ends with vector 101, so a word
at 806 leaves after 21 cycles. Had ``smp_valid`` dropped for 16 cycles after
vector 100, the block would have closed on the third cycle of the gap, and
the word would leave 23 cycles after vector 100.

*The first block after a window is placed.* A new window can leave one block
short, because the blocks before it were placed without one, and a block
placed before any window can hold a word and the next one when the next one
has moved. Two block results can then follow each other by fewer than 6
cycles, and the second restarts the angle units before the angles of the
first have finished. This happens at the end of a detection run: in N the
short block can hold the detecting word, two cycles after the word before it,
and in W the block after the detecting word's can be the short one, holding
the next word or none. The first result's phase is the previous phase of a
stepped word, and its measurement is the run's (see `End marker and flip`_),
so where the first result is a word of the run, the frequency unit takes its
phase again in place of the second result's lag (the rephase, see `The
report`_).

End marker and flip
-------------------

The end marker ``-Ga`` shows as half a turn in the phase of ``Ca`` from one
word to the next. The top measures the turn between the peak of a block
result and the last kept peak, and compares it with the last turn over one
word::

   turn_i = ca_i*pca_i + ca_q*pca_q                  Ca * conj(pCa)
   turn_q = ca_q*pca_i - ca_i*pca_q
   dir_i  = sign(turn_i)  if 2|turn_i| >= |turn_q|,  else 0
   dir_q  = sign(turn_q)  if 2|turn_q| >= |turn_i|,  else 0
   near   = metric >= pmetric >> 3  and  pmetric >= metric >> 3
   flip   = (turn_i*pdir_i + turn_q*pdir_q) < 0  and  near  and  pnear

``Ca`` is taken at the block's peak, sign-extended to 16 bits, and ``sign(0)``
is +1. ``pCa`` and ``pmetric`` belong to the last kept block result: a
qualified result in SEARCH, CAPTURE and ESTIMATE, and a hit in TRACK. A result
that is not kept, such as a faded word's block that holds only its neighbour's
sidelobe, changes neither. The tracker counts a turn's words from the two
peaks' sample indices (the low 10 bits of ``8*kp + lane``), rounded to whole
words, up to four: ``k = (apart + W/2) / W`` with ``W`` the word's samples and
``apart`` the difference of the indices, and no count above 4. ``pdir`` and
``pnear`` are the ``dir`` and ``near`` of the last kept turn over one word. A
turn over two words, such as one across a missed word, is tested against
``pdir`` doubled (``(i + jq)^2``, each part again -1, 0 or +1). In TRACK a turn
over three or four words, that of a hit after two or three misses, is tested
against the last measured frequency ``f`` of this TRACK over as many words,
rounded to an eighth of a turn::

   eighth = ((k*f + 256) mod 4096) >> 9            0 is (1, 0), 1 is (1, 1), ... 7 is (1, -1)

and needs no ``pnear``. ``f`` is the frequency field of the TRACK's last
report (see `The report`_). Before the first report it is that of the last
word of the detection run whose frequency was measured. Every word that
continues a run in SEARCH, the detecting word included, has its frequency
measured as a hit's would be, from the turn between peaks when it is stepped
or from its lag when it lies at the position of the word before it, but sends
no report. The measurement is read with the angles, 4 cycles after the
decision, and is dropped when a later result starts the angle units before
they finish, as the short block after the first window can. Where the dropped
word is the run's second or third word, a word after the last kept peak whose
previous phase had finished, the later result is rephased (see `The
report`_): its own measurement is then its turn from that word, when it lies a
word after it within a sample and near it in metric, and otherwise that
word's turn from the word before it. In TRACK, after a detecting word, a hit
that is neither takes no report and gives that measurement instead, and so
does a miss. In the model sweep short-block (r52) no field was then lost
for want of a measurement. A run that breaks or starts again drops the
measurements before it. With no measured frequency in the TRACK, and in
any other state, such a turn is not tested, and neither is any other count.
A kept turn
over one word becomes the reference. In TRACK a kept turn over two to four
words keeps it, since missed words left the gap. Any other kept turn leaves
none, since its blocks did not follow the words, as where the one-word blocks
before the first window hold two words. A reset or a lane clear sets ``pCa``,
``pmetric`` and ``pnear`` to 0.

For a ``Ga`` word after a ``Ga`` word the turn is ``|C|^2 e^(j theta)``, with
``theta`` the carrier's turn over one word, and at ``-Ga`` it is
``-|C|^2 e^(j theta)``. For example at +1 MHz in N, ``theta`` is 9.2 degrees.
Each ``Ga`` turn then rounds to ``dir = (1, 0)``, and the turn of ``-Ga`` at
189 degrees gives ``turn_i < 0`` against it, which is the flip. Rounding the
reference to an eighth of a turn moves it by at most 26.6 degrees, so a turn
has to be more than 63 degrees off before it is misread. Doubled, the reference
moves by 53.2 degrees at most, and a turn across a missed word has to be more
than 36.8 degrees off. Tripled it would move by 80 degrees and taken four times
by 106, past the 90 degrees at which every turn is misread, so a turn over
three or four words takes the measured frequency instead. That lies within 8
steps of the carrier's turn (see `The report`_), 32 steps over four words, so
the rounded direction is at most 25.3 degrees off. For example at 270 steps a
word in W, four ``Ga`` words turn by 95 degrees, against ``pdir = (1, 0)``
taken four times, and a ``Ga`` word after three misses would read as the end
marker, while ``f = 270`` gives the direction ``(0, 1)`` and a margin of 85
degrees.

The turn's products are registered once for each block result and hold until
the next one, which comes at least two cycles later. The flip and ``dir`` are
read from them in the result's decision cycle, the second after they were
loaded, where ``dir`` goes into ``pdir`` and the flip into the state and the
capture. ``pdir``, the directions of ``f`` over three and four words, which
are taken at every decision, the peak comparison and the word count hold there
since the result or the decision before, so these paths have two cycles
(see Modes and timing runs). A result can come in the decision cycle of the
one before, so the products take ``pCa`` from that result straight away when
it is kept, and the index of the last kept peak is written a step ahead, from
the result's first step.

We take the turn between peaks and not from the lane lag because a word that
is one sample off the word before it leaves the lag weak. The lag multiplies
``Ca`` with ``Ca`` one word earlier on the same lane, which is then the
previous word's sidelobe, so it is a few percent of the metric at most and its
angle is set by the sidelobe and the noise. The turn joins two peaks, so its
size is ``sqrt(metric * pmetric)`` after any step, and the extra sample
turns it by only ``theta/64`` (``theta/128`` in N).

``near`` asks that the two peaks of a turn lie within a factor of 8 in metric,
so the turn is at least a third of the larger metric. The flip needs it for
both turns. Both turns join kept results, which qualify, so neither comes from
a block without a word. For example, after a faded word whose block holds only
its neighbour's sidelobe (4% of a full word's metric), two words at 0.35 of the
amplitude pass ``near`` against that sidelobe, but it does not qualify, so the
first of them is tested across the missed word with the doubled reference and
the second against the turn before the fade.

The lag is still normalised for the frequency field of the report::

   n      = min(redundant sign bits of lag_i, of lag_q, LAG_BITS-16)
   nlag   = (lag << n)[LAG_BITS-1 -: 16]            for I and Q

For the same reason a word that has moved by one sample takes its frequency
from the turn between peaks as well (see `The report`_).

The flip is checked in two places only: on the detecting block, and on hits in
TRACK. A flipped hit in TRACK sends its report with the end flag set and its
frequency corrected by half a turn, then goes to CAPTURE. A flipped hit with
no measured frequency, after two or more missed words (see `The report`_),
sends no report and goes to CAPTURE all the same. In every case the
field starts at absolute sample ``fs = 8*kp + lane + 1``, the sample after the
end marker's last chip. A flip on a block that is not a hit is ignored,
because a block in a fade that does not qualify can turn either way.

Capture restarts with SEARCH after an estimate, while a result is decided some
20 cycles after its word. A marker decided in the first cycles of SEARCH can
therefore start a field whose first vectors came before the restart and were
never written. The tracker counts the vectors written since capture restarted
(up to 63) and arms the capture only when the field's first vector is among
them. Otherwise the engine returns to SEARCH with ``run = 0``, as after a loss,
and the front estimate stays. A flipped hit in TRACK still sends its report
with the end flag.

Loss exit
---------

A result in TRACK that is not a hit is a miss. It adds one to the miss count
and sends no report. After 4 misses in a row the engine returns to SEARCH with
``run = 0``, with no capture and no buffer swap, so the front estimate stays.
This covers a fade after detection and a search that resumed in mid-preamble
after the end marker had passed.

The report
----------

Every hit in TRACK gives one report, a 48-bit word with a one-cycle
``rpt_valid``.

======= =========== =========================================================
Bits    Field       Content
======= =========== =========================================================
[6:0]   timing      ``pos``, the word's last sample within the word
[18:7]  phase       angle of ``Ca`` at the peak, turns/4096
[30:19] frequency   angle of ``nlag``, or the phase step from the previous
                    result for a stepped word (below), turns/4096, plus 2048
                    (mod 4096) when the end flag is set
[46:31] magnitude   ``metric[METRIC_BITS-1 -: 16]``, bits [29:14] at CB = 8
[47]    end flag    1 on the end marker's report
======= =========== =========================================================

The frequency field is the phase turn over one word. A full turn is 125 MHz in
W (64 samples at 8 GS/s) and 39.0625 MHz in N (128 samples at 5 GS/s), so one
step is 30.5 kHz in W and 9.54 kHz in N. A carrier 2 MHz above nominal reads
about 66 in W.

A word whose lag is weak, because it lies one sample from the word before it,
takes the field from the turn between the two peaks instead. The word counts
as stepped when three things hold: its position is one sample from that of the
previous block result, which must have been kept a word before (``d(pos, ppos) = 1``), the
two peaks are ``near`` as in the flip test, and the phase of the previous
result had its six cycles in the CORDIC before this result arrived (a rephased
result takes its turn as below). The field is then ``phase - pphase`` (mod
4096), the difference of the two phase angles, and the extra sample turns it by
only ``theta/64`` (``theta/128`` in N). A split block that was put aside, or a
tail that was ignored (see `Gaps in smp_valid`_), is not a previous result.

*The rephase.* A word that continues a run in SEARCH as its second or third
word, a word after the last kept peak and with its previous phase finished,
arms a rephase for its six cycles in the CORDIC. The first result that starts
the units in that time (the short block of `Block ends`_) is rephased: the
frequency unit takes the armed word's ``Ca`` again, from the tracker's copy,
in place of that result's lag, and the phase before the armed word stays as
the previous phase. The result's angles are read 4 cycles after its decision
as usual, and then the frequency unit holds the armed word's phase, the phase
unit the result's own, and the previous phase that of the word before the
armed one. A rephased result that lies a word after the armed word, within a
sample of it and ``near`` it, takes ``phase - aphase``, its turn from the armed
word, whether it moved or not; its lag is not computed. Any other rephased
result that continues the run, or in TRACK any other rephased result, hit or
miss, gives the armed word's turn, ``aphase - pphase``, as a measurement, and a
hit among them is followed without a report. Both are turns over one word
between peaks that lie within a sample, as a stepped word's are. A result
that comes after the six cycles starts both units as usual.

A hit after one missed word (one miss since the last hit, at ``tp`` or moved)
has neither: its lag joins it to the same lane a word earlier, where the missed
word left no peak, and the previous result holds no word. Its field is then half
the phase turn from the last hit, ``(phase - hphase) mod 4096`` halved and
rounded down, or that plus 2048, whichever lies nearer the last reported
frequency of this TRACK, and the former on a tie.
Half a two-word turn is only known modulo 2048, and the last reported
frequency, within 8 steps of the carrier's, picks the side. On the end marker
the half turn of its sign is taken out before halving and put back after, as
its lag carries it. Only a hit at
``tp`` with no miss since the last hit takes the lag, unless it is rephased
(below). A hit that is neither stepped, nor at ``tp`` without a miss, nor after
one missed word with a frequency reported before it, nor a rephased hit a word
after the detecting word within a sample and ``near`` it, has no measured
frequency. It moves ``tp`` and the block
window and clears the miss count, but sends no report, because a report with a
wrong frequency would mislead the modem. This happens after two missed words,
after one before any report of the TRACK, and for a rephased hit that is not
``near`` the detecting word. For example, the stepped words
of ``dr1_n`` at +1 MHz read 104 to 107 against the carrier's 104.9, where the
lag gave anything from 1,052 to 2,420.
For a word that is not one sample off the word before it, on a single-path
channel at ``CORR_BITS = 8`` with a sample SNR of 38 dB or more and the carrier
within 272 steps a word of nominal in W (8.3 MHz) or 672 in N (6.4 MHz), the
frequency field lies within 8 steps of the carrier's turn over one word, on the
circle of 4096, words after a one-sample move included (run r39). This
holds for the end marker too, whose field is corrected by half a turn. The
testbench holds every report of the step cases to it. We measured it with the
reference model, which gives the engine's fields: over the 114 reports of such
words on a single path in the cases at ``CORR_BITS = 8``, the weak words of
``threshold`` aside, the largest error was 4.5 steps (``workload_w``, a
complex sample magnitude of 70 against a complex noise of 2.0 rms, which is
1.41 rms in I and in Q, 31 dB) and the rms error 1.2. At the step cases' 38 dB
(amplitude 80, noise 1.0) it was at most 2.2. At 31 dB the 8 steps hold up to
336 steps a word in N, while in W noise alone puts a few reports 9 or 10 steps
off at any carrier (13 of 21,168 below 64 steps a word, r39). Further out, the
words around a one-sample move read further off, because the extra sample
turns a stepped word by ``theta/64`` (``theta/128`` in N) and the moved word's
sidelobe products bias the block lag of its neighbours. At 38 dB the error
reaches 20 steps at 512 to 767 steps a word in W and 11 at 768 to 1,023 in N.
At 1,600 steps a word and 31 dB a few end markers read up to half a turn off,
and some preambles gave fewer reports. No accuracy is
promised below ``CORR_BITS = 8``, because the narrower window rounds a slow
turn away: at 4 the field was up to 115 steps off, and every carrier up to 64
steps a word could read 0 (r39). A multipath channel moves the field further, up to 21 steps
in ``workload_n``, and so does a word near ``THRESHOLD``, up to 30 steps in
``threshold``. Stepped words are held to the same limit.

Both angles come from a CORDIC in vectoring mode with 12 rotations, two per
cycle. A block result reaches the units at most once a block, so each unit
iterates on one set of registers for six cycles instead of holding six
pipeline stages. A new result during an iteration replaces the old one, which
happens for a split block put aside, and after a short block at the end of a
detection run (see `Block ends`_), where the frequency unit starts on the
armed word's ``Ca`` instead of the new result's lag. The inputs ``x`` and ``y`` are 16-bit signed (``Ca``
sign-extended, or ``nlag``). Inside, the unit works on 19 bits::

   if x < 0:  x = -x; y = -y; z = 32768
   else:      z = 0
   for i in 0..11 (all right-hand sides use the old values):
       if y >= 0:  x = x + (y >>> i);  y = y - (x >>> i);  z = z + A[i]
       else:       x = x - (y >>> i);  y = y + (x >>> i);  z = z - A[i]
   angle = (((z mod 2^16) + 8) >> 4) mod 4096

``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``, which is
``round(atan(2^-i) / 2 pi * 65536)``. For example ``(100, 100)`` gives 512 (an
eighth of a turn) and ``(-100, 0)`` gives 2048.

Channel estimate
================

Capture
-------

Capture writes each valid vector into the four data memories in SEARCH, TRACK
and CAPTURE, as one circular buffer of 512 points. Sample ``s`` goes to point
``j = s mod 512``, which is held in ``u_data(m)`` with ``m = (j >> 1) & 3``,
word ``j >> 3`` and half ``j & 1`` (half 0 is bits [31:0]). A vector therefore
writes one word in each memory, all at word ``vec mod 64``. A point is
``{Q16, I16}``, each the 8-bit sample times 128, sign-extended.

When the state machine finds the field start ``fs``, it arms the capture. The
field is samples ``fs`` to ``fs+511``. The closing vector is the vector that
holds sample ``fs+511``. It is written under the bit mask, so only its field
samples are written. Without the mask, the samples after ``fs+511`` in that
vector would wrap round the buffer and overwrite the first samples of the
field. For example, with ``fs = 8*1200 + 3`` the field spans vectors 1200 to
1264, and of vector 1264 only samples 0 to 2 are written. After the closing
vector, nothing is written until ESTIMATE ends. The first sample of the field
sits at point ``r = fs mod 512``, the rotation.

FFT
---

The FFT works in place on the data memories, radix 2, decimation in frequency,
with the input in natural order. Each cycle it reads one word and writes one
word. Two words carry the four points of two butterflies, so the datapath
finishes one butterfly per cycle on average.

At stage ``t`` (``t = 0..8``, distance ``D = 256 >> t``) a butterfly takes
points ``a`` at ``j`` and ``b`` at ``j+D``, for every ``j`` with bit ``8-t``
clear::

   a'    = (a + b + 1) >>> 1                      per component
   d     = a - b
   (c,s) = tw((j mod D) << t)
   b'.re = (dr*c + di*s + 2^13) >>> 14
   b'.im = (di*c - dr*s + 2^13) >>> 14

Results are 16 bits. The input scaling by 128 and the halving at each stage
keep all values in range, so there is no saturation in the butterflies. Between
stages the pipeline drains before the next stage reads, because the register
files return the old word when a word is read and written in the same cycle.
After stage 8, natural address ``2i`` holds ``X'[k]`` and ``2i+1`` holds
``X'[k+256]``, with ``k = bitrev8(i)``.

Twiddles
--------

The twiddle for exponent ``m`` is ``W^m = c - j s`` with
``c = cos(2 pi m/512)`` and ``s = sin(2 pi m/512)`` in Q13 (8192 is 1.0).
``u_twiddle`` address ``m-1`` holds ``m = 1..64``, bits [13:0] being
``round(8192*cos)`` and bits [27:14] ``round(8192*sin)``, in two's complement.
Software loads the table over APB, and the engine holds no copy of it.

``tw(m)`` is formed from the table by the octant rule, with ``m`` taken modulo
512:

#. If ``m mod 128 = 0``, the value is exact and needs no table read or
   multiplier: ``(c, s)`` is ``(8192, 0)``, ``(0, 8192)``, ``(-8192, 0)`` or
   ``(0, -8192)`` for ``q = m div 128 = 0, 1, 2, 3``.
#. Otherwise ``q = m div 128`` and ``r = m mod 128``. If ``r <= 64``,
   ``(c0, s0) = T[r]``, else ``(c0, s0) = (T[128-r].s, T[128-r].c)``.
#. The pair is turned by ``q`` quarter turns: ``(c0, s0)`` for q = 0,
   ``(-s0, c0)`` for q = 1, ``(-c0, -s0)`` for q = 2 and ``(s0, -c0)`` for
   q = 3.

For example ``m = 200`` gives ``q = 1`` and ``r = 72``, so
``(c0, s0) = (T[56].s, T[56].c)`` and ``tw(200) = (-T[56].c, T[56].s)``, which
is ``cos`` and ``sin`` of 140.6 degrees. Entry 64 (``5793, 5793``) is needed,
because each exponent with ``r = 64`` (``m`` = 64, 192, 320, 448) reads it.

Per-bin pass
------------

The last stage (distance 1, twiddle exactly 1) feeds the per-bin pass directly,
one bin per cycle, 512 cycles. The pass first removes the rotation, because the
memories hold the field starting at point ``r``, and then multiplies by the
reference::

   (c,s) = tw(r*k mod 512)
   tr = sat16((xr*c - xi*s + 2^12) >>> 13)
   ti = sat16((xr*s + xi*c + 2^12) >>> 13)
   er = sat16((tr*rr - ti*ri + 2^14) >>> 15)
   ei = sat16((tr*ri + ti*rr + 2^14) >>> 15)

``x`` is ``X'[k]``, ``ref[k] = {Q16, I16}`` in Q15, and ``sat16`` saturates to
16-bit signed. Reference and estimate word ``k`` hold bin ``k`` in bits [31:0]
and bin ``k+256`` in bits [63:32], the pair that one last-stage butterfly
yields, so the pass reads one reference word and writes one estimate word per
butterfly. It writes the back buffer. At the end the buffers swap and the
engine returns to SEARCH.

Cycle budget
------------

The estimate latency counts from the pin cycle of the vector that holds the
last sample of the field to the rise of ``est_ready`` after the swap.

========================================================= ========
Step                                                      Cycles
========================================================= ========
closing vector through the input register into the memory 3
stages 0 to 7, 256 butterflies each                       2,048
pipeline drain, about 8 per stage                         64
stage 8 with the per-bin pass, one bin per cycle          512
pass pipeline to the last estimate write                  about 10
swap (``est_ready`` low)                                  4
total                                                     about 2,641
========================================================= ========

That leaves about 360 cycles (12%) of the 3,000-cycle limit.

Memories
========

All memories are at the top, behind wrappers, on the top's ``clk_acq``. The
behavioural models are our own and live with the testbench. The macros have
only a typical timing view, so their timing figures are estimates and their
instances carry a 10% derate.

========================= ========================== =========================================
Instances                 Macro and wrapper          Use
========================= ========================== =========================================
``u_data0`` to            fakeregfile_64x64 (1R1W,   Circular capture in SEARCH, TRACK and
``u_data3``               bit mask),                 CAPTURE, then FFT data in ESTIMATE. Two
                          ``acq_regfile_64x64``      points per word. Read data comes one cycle
                                                     after the read clock, and a read of a word
                                                     written in the same cycle returns the old
                                                     data.
``u_ref``                 fakeram_256x64 (1RW),      Reference spectrum, bins ``k`` and
                          ``acq_ram_256x64``         ``k+256`` in word ``k``, written whole over
                                                     APB and read by the per-bin pass.
``u_est0``, ``u_est1``    fakeram_256x64 (1RW),      Estimate double buffer. The pass writes the
                          ``acq_ram_256x64``         back buffer, the equalizer reads the front.
``u_twiddle``             fakeram7_64x28 (1RW),      Twiddles ``m = 1..64``, written over APB and
                          ``acq_ram_64x28``          read by the FFT and the pass, one per cycle.
========================= ========================== =========================================

Capture and the FFT never use the data memories at the same time, since capture
stops at the closing vector and starts again after the swap. The reference and
twiddle tables are owned by the engine while the FFT or the pass runs, and APB
writes to them are refused in that time. So each estimate is computed from the
tables as they stood when its FFT started.

Clocks and resets
=================

Clocks
------

=========== ========= ====================================== ====================
Clock       Period    Clocks the registers in modes          Reaches
=========== ========= ====================================== ====================
clk_w       1.000 ns  w                                      nine clock muxes
clk_n       1.600 ns  n                                      nine clock muxes
pclk        10 ns     w, n (APB side)                        APB side, through
                                                             the ``pclk`` test mux
scan_clk    10 ns     shift, capture                         test input of each mux
=========== ========= ====================================== ====================

``clk_w`` and ``clk_n`` come from two synthesizer outputs and are asynchronous
to each other, as are ``pclk`` and ``scan_clk``. ``clk_acq`` is the output of a
clock mux, one in each lane and one at the top. The nine muxes take the
common select ``rate_sel`` (0 for W, 1 for N), and each synchronises it on its
own. On a steady rate the lane-to-top paths are synchronous. Across a switch a
lane's clock can stop an edge before or after the top's, and the control
aborts the engine and clears the lanes (see `Rate switch`_). The lanes' trees and the top's tree are balanced to one insertion
delay. ``clk_w`` and ``clk_n`` never meet in data. ``pclk`` reaches ``clk_acq``
logic only through the APB handshakes and their synchronisers.

Clock mux
---------

Each ``acq_clock_mux`` has one clock gate per side and an OR of the two gated
clocks, followed by a final mux to ``scan_clk`` when ``test_mode = 1``::

   clk_w --> ICG (enable_w, on clk_w) --+
                                        OR --> mux --> clk_acq
   clk_n --> ICG (enable_n, on clk_n) --+       ^
   scan_clk ------------------------------------+ (test_mode)

Each side keeps its enable in flops on its own clock and works as follows:

#. The side synchronises ``rate_sel`` with two flops on its clock. That is
   the requested select.
#. When the request moves away from the side, the side holds its enable for 4
   more edges of its clock and then drops it. The clock gate's latch stops the
   gated clock at its next low phase, after a full high phase.
#. The other side sees the drop through a two-flop synchroniser. Only
   then, and only if the request is for it, does it raise its enable (break
   before make).

``clk_sel_w`` and ``clk_sel_n`` are the two enables, each in the domain of its
clock, for the top to synchronise. No asynchronous change reaches an enable
except through a clock gate's latch, so ``clk_acq`` never carries a pulse
shorter than a half period of the clock it comes from. The stop between the
last old edge and the first new one lasts about 2 to 6 ns, depending on the
direction and the phase of the clocks.

``acq_rst_n`` clears the N-side enable asynchronously and forces the requested
select to W. The W side has no reset. It enables once its synchroniser sees the
N side off, so ``clk_acq`` runs on ``clk_w`` through a reset. A reset in N
therefore goes through the same break-before-make handover as a rate switch,
and the N-side clock gate ends the last ``clk_n`` pulse cleanly.

The timing of these enables cannot be checked in the functional modes, because
case analysis fixes the selects. We time them in a run of our own without case
analysis on the selects: setup and hold from each enable flop to its clock
gate, for both clocks, at SS and FF, with extracted parasitics.

Resets
------

``acq_rst_n`` and ``presetn`` are asynchronous at the pins. Each partition has
an ``acq_reset_sync`` on its ``clk_acq`` (asynchronous assertion, two flops,
synchronous release), and the APB side has one on ``pclk``. Engine logic uses
synchronous resets from these, because the ASAP7 scan flops have no reset pin.
The valid outputs (``rpt_valid``, ``est_rvalid``, ``est_ready``, ``pk_valid``)
are ANDed with the synchronised reset, so they fall as soon as ``acq_rst_n``
falls. The partitions can leave reset a cycle apart, so after a reset the top
holds ``ctl_clear`` for 4 cycles, as it does after a rate switch.

``acq_rst_n`` must stay low for at least 16 cycles of ``clk_w`` while both
clocks run, and ``presetn`` for at least 2 cycles of ``pclk``.

=============================== ======================================= ===========================
Part                            ``acq_rst_n`` alone                     ``presetn`` alone
=============================== ======================================= ===========================
clock muxes                     force W, handover from N                not affected
engine state, lanes, scheduler  reset to SEARCH with ``run = 0``        not affected
ports on ``clk_acq``            valid outputs low at once, inputs       not affected
                                ignored
``u_ref``, ``u_twiddle``        contents kept                           contents kept
estimate buffers                contents kept, estimate valid cleared,  not affected
                                front buffer 0
CTRL, THRESHOLD (APB side)      kept, sent again after the release      reset values, then sent
acquisition-side copies         reset values until the resend arrives   old values until the resend
holding register                kept                                    0
APB access to the acquisition   ends with ``pslverr``, no handshake      abandoned, see the
side                                                                    interface specification
=============================== ======================================= ===========================

If ``rate_sel`` is 1 when ``acq_rst_n`` is released, the muxes move from W to N
after the release, and the engine runs the rate switch below.

Modes and timing runs
---------------------

=========== ================================================ ========================
Mode        Case analysis                                    Clock at the registers
=========== ================================================ ========================
w           ``test_mode`` 0, ``scan_en`` 0, muxes on W       ``clk_w``, ``pclk``
n           ``test_mode`` 0, ``scan_en`` 0, muxes on N       ``clk_n``, ``pclk``
shift       ``test_mode`` 1, ``scan_en`` 1                   ``scan_clk``
capture     ``test_mode`` 1, ``scan_en`` 0                   ``scan_clk``
mux         ``test_mode`` 0, ``scan_en`` 0, selects free     ``clk_w`` or ``clk_n``,
                                                             ``pclk``
=========== ================================================ ========================

All four clocks are defined in every mode, because each mux has flops on both
of its clocks. The crossings inside each mux between ``clk_w`` and ``clk_n``
are bounded with ``set_max_delay``, and outside mode ``mux`` there are no clock
groups between those two clocks. Mode ``capture`` times scan capture, where ``scan_clk`` clocks the
APB side, the lanes and the top together and the functional data paths are
live. Paths from the APB side into ``clk_acq`` logic, and from lane to top
through the ``scan_clk`` trunk, are therefore checked there for setup and hold.
The sign-off limits name w, n and shift. Capture and mux are additional modes
of our own, at both levels.

In w, n and mux the paths from the tracker's turn products to the last turn a
word long (``word_*``, the next reference) have two cycles, with the hold check
at the launch edge, and so have the paths from the products, the reference,
the peak comparison and the word count through the flip to the decision's
registers (state, run, capture arm and field start, end flag).
A block result loads the products, the next result comes two cycles later at
the earliest, and the reference and the flip are taken in the decision cycle,
the second after the load. The testbench's turn check is bound into the tracker in every bench
and random run and fails a decision that comes in the cycle after the products
changed. On a copy of the RTL whose products load a cycle after the result it
fails (``make sim-turn-bad``). Scan shift and
capture keep one cycle on these paths.

Mode ``mux`` has no case analysis on the mux enables, so each enable flop is
timed to its clock gate on its own clock. After the tree, each mux output
carries a generated clock for each side (``clk_acq_w``, ``clk_acq_n``). At the
top, paths between a lane on one rate and the engine on the other are bounded
by one ``clk_n`` period from the lane's clock pin, with no hold check. The
lanes and the top switch on synchronisers of their own, so during a handover a
lane can run on one rate for a few cycles while the top runs on the other. The
engine aborts and clears across every switch (see the rate switch below), so
nothing that crosses between the two rates then is used.

Rate switch
-----------

A change of ``rate_sel`` under traffic goes through these steps:

#. The top synchronises ``rate_sel`` into ``clk_acq``. In the first cycle in
   which its copy differs from the running mode, the top idles the ports: from
   the next cycle ``rpt_valid`` and ``est_ready`` are low, so no further read
   is accepted. A read in that first cycle, where ``est_ready`` still shows 1,
   is accepted like any other. ``est_rvalid`` returns the reads accepted up to
   that cycle within the 4 held edges and falls by the last of them, so it is
   low while the clock is stopped.
#. The engine aborts SEARCH, TRACK, CAPTURE or ESTIMATE. An unfinished back
   buffer is not swapped, so the front estimate stays.
#. Every mux stops its old clock and starts the new one.
#. When all nine muxes report the new clock (their ``clk_sel_*``, synchronised
   at the top), the top raises ``ctl_clear`` for 4 cycles and ``ctl_word128``
   takes the new mode.
#. The engine enters SEARCH in the new mode and the ports leave idle.

The nine muxes synchronise ``rate_sel`` independently, so the clock of a lane
can stop one edge before or after the top's. Lane records in that window are
dropped by the aborted control, and the clear removes whatever they left.

Acquisition restarts in SEARCH within 64 cycles of the new clock after
``rate_sel`` changes at the pin. In the slower direction, W to N, the worst
case adds up to about 16 cycles of ``clk_n``:

============================================================ ==========
Step                                                          Worst case
============================================================ ==========
W side synchronises the request (3 edges) and holds 4 edges  7 ns
N side sees the W enable off (3 ``clk_n`` edges)             4.8 ns
slowest lane mux one edge later                              1.6 ns
top synchronises the nine ``clk_sel`` (3 edges)              4.8 ns
``ctl_clear``                                                6.4 ns
total                                                        24.6 ns
============================================================ ==========

From N to W the same steps take about 22 cycles of ``clk_w``.

Scan and clock gating
=====================

Scan is full. Every flop is a scan cell (SDFHx1_ASAP7_75t_R) except the
synchronisers and the flops of the clock muxes. The scan cell has only an
inverted output, so each stage of a chain inverts. There are 18 chains, all on
top ports: lane ``p`` has chains ``2p`` and ``2p+1`` on
``scan_in``/``scan_out`` bits ``2p`` and ``2p+1``, and the top has chains 16
and 17. A chain may hold at most 2,000 flops. The chains are inserted by the
flow after the floorplan and stitched by location after a first global
placement. In the RTL the lane's ``scan_out`` is tied to 0. The flow ends
each chain on an AND with ``test_mode``, so every ``scan_out`` is 0 in the
functional modes, as in the RTL. The lane's chains hold 1,800 and 1,799 flops
and the top's two chains 1,982 each (r28). The first scan insertion put 2,157
in each top chain. The CORDICs then became iterative (see Angles), which
removed 426 of the top's flops, and the turn between peaks added 206 (r17),
which put 2,043 in each top chain. The tracker then took back 115 by holding
each register at the width its range needs, which left 1,986 and 1,985 (r20,
still so in release 1.0). The function change of release 1.1 removed 7 more
(see `Planned size`_).

The chains are shifted in simulation twice, on the placed netlists and on the
routed netlists that leave in the hand-off. The clock tree, the repairs and
the top's ECO stage add and remove buffers after placement, and some of them
sit on the chains. In the hand-off of r28 the top's chains 16 and 17 pass
through 1,116 and 1,211 buffers and inverters, against 387 and 892 after
placement, and the lane's two chains through 343 and 338, against 31 and 80.
Each run traces every chain from its ``scan_out`` back to its ``scan_in``,
compares its length with the flow's stitching record, and then shifts a random
pattern through all chains at once with ``test_mode`` and ``scan_en`` at 1 and
``scan_clk`` at 100 MHz. A chain passes when the pattern comes out after
exactly its length, inverted when the chain holds an odd number of inverting
stages. The netlists run without delays, so the simulation checks the chains'
connections, and the shift timing is left to the sign-off's shift mode. The
routed netlists of r28 passed with the stitched lengths (1,800 and 1,799 flops
in each lane, 1,982 and 1,982 in the top). The bad cases cross two chains of
the lane or tie one flop's shift enable low, on the placed and on the routed
lane, and each must give wrong bits.

Each lane has one clock gate (``acq_clock_gate``, ICGx1_ASAP7_75t_R) in front
of its sample window, enabled by ``smp_valid | ctl_clear | in reset``, so the
window flops only switch when a valid vector arrives. The top has gates of the
same kind for the FFT datapath and the capture sample register. The test enable
of each gate is ``scan_en``, so all gates pass the clock during shift.

Gaps in smp_valid
=================

The deserializer can leave ``smp_valid`` low for any number of cycles. A vector
with ``smp_valid`` low is ignored everywhere. The sample history (the lane
window, the word128 delay and the lag history), the block position and the
capture advance only on valid vectors, so a gap never splits a word, never ends
a block early and leaves no hole in the field. Every pipeline behind them
carries a valid flag and never stalls, so a peak that is already in the
pipeline reaches its report on time.

A gap inside a word therefore has no effect on its report. A gap between the
word's vector and its block's last vector is different, because the report
would wait for the gap (see `Block ends`_). The scheduler therefore closes the
open block in any idle cycle from the third on, counting every idle cycle
since the block came to hold the window's first sample ``c - r``, with
``ctl_block_end`` alone at the lanes, when three things hold: a block window
has been placed, the block holds at least one vector and ``c - r``, and its
last vector has not come. The lanes close their records with the vectors
they have.

The vectors still to come up to the scheduled end, one vector at most, or two
once the window has widened after a miss, are left out of the block. Where
they hold part of the window, the last of them ends a block of its own, the
tail, whose FIFO entry carries the tail tag, while the closed block's entry carries the split tag, and the next block
starts after the tail. Where the window's last vector has already passed (the
block was kept open to its next vector, see `Block ends`_), they hold no part
of it and simply open the next block. Either way the next block ends with its
own window, one word on.

The control decides the split block first. If its result is taken (a hit in
TRACK, or a qualified result that continues the run in SEARCH), it counts as
usual and the tail's result is dropped. Otherwise it is put aside: it counts
no miss, updates no run, and leaves the kept peak, the turn reference and the
previous phase as they were before it. The tail's result is then taken in its
place. Its record waits at the arbiter's outputs and is taken in the cycle
after the split block's decision, so at least three cycles after that block's
result, and its report leaves at most 22 cycles after the word's vector.

The lanes hand a block's record to the arbiter over two cycles, so two block
ends must be two cycles apart. A tail vector that arrives in the cycle right
after the close therefore does not end its block. The tail ends in the next
cycle instead, alone if that cycle has no valid vector, or with that vector,
which then joins the tail.

That vector lies after the window. In SEARCH the window can still lie where an
earlier preamble left it, up to half a word from the new words, so that vector
can hold the next word. After a split block that was taken in SEARCH without
detecting, such a tail is therefore decided as a result of its own when it is
taken (it continues the run) and ignored otherwise, which leaves the run, the
kept peak, the reference and the previous phase as they were. After a
detecting split block it is dropped, because its start would restart the
phase unit before the detecting word's angle is done, and the next word
needs that angle when it is one sample off. For example, with the
window 8 samples before the words and a gap of 3 cycles after the vector before
the word's window, the split block holds word 1 and the tail holds word 2, and
detection comes on word 2. In TRACK the window follows the word, so that
vector holds no word, and the tail is dropped.

A tail of two vectors can meet a second gap between its vectors. Once the tail
holds its first vector, its third idle cycle from then on closes it, as it
would the open block, and the second vector stays due as a tail of its own. The first
tail's FIFO entry then counts as split, because a tail follows it, and the
control treats it as it treats the split block: taken, it counts and the
second tail is dropped, and put aside, it leaves everything as it was and the
second tail's result is taken in its place. A tail's result is read a cycle
after its record reaches the arbiter's outputs, which the next record starts
to replace two cycles after its block end, so the second tail ends three
cycles after the first at the earliest. A vector that arrives in the first or
second cycle after the close waits for that cycle, and the tail takes the
vectors that arrive until then. For this reason the open block after a split
block with a tail of two vectors ends four vectors after the split block's
scheduled end at the earliest, where it is three after a tail of one. The
control takes a tail on the outcome of the decision in the same cycle, so a
second tail that arrives as the first is decided and taken is dropped. Where
the first tail is dropped, because the split block was taken, the second is
dropped as well, except where it took the vector after the window in SEARCH
after a split block taken without detecting, which the rule above decides.
The second tail's result is read a cycle late, after the first one's
decision, and the angle units need 6 cycles with it, so the open block after
it ends 7 vectors after the second tail at the earliest. The first tail's
close moves that block's end to 9 vectors after the second tail's first
vector, since the second tail takes three vectors at most, and a later move
of the window keeps to the same bound.

That bound can hold the block up to two vectors past its window. A gap that
closes the block then judges the vectors held back against the window's last
vector instead of the block's end: those up to the window's last vector form
a tail, and the rest open the next block. For example in W, after three
missed words the window of word 10 covers vectors 8999 to 9001, and
``smp_valid`` is low for 3 cycles after each of vectors 8999 and 9000, which
leaves vector 9001 as a second tail and moves the end of the block after it
to vector 9010. The window of word 11 covers vectors 9007 and 9008, and a gap
of 3 cycles after vector 9007 closes the block there. Vector 9008 then forms
a tail, and word 11 in it is reported 22 cycles after its vector. Without the
window's own end the gap would leave no tail, vector 9008 would open the block
of word 12, and one of the two words would be lost.

For example in W, after two missed words the window ``c = 5123`` has the reach
5 and covers vectors 639 to 641. ``smp_valid`` is low for 3 cycles before
vector 640 and for 6 after it. The first gap closes the block on its third
cycle with vectors up to 639, so vectors 640 and 641 are the tail. The second
gap closes the tail with vector 640 on its third cycle, and a word there
leaves 24 cycles after vector 640. Vector 641 ends the second tail when it
arrives, and its result is taken only if the first tail's was put aside.

Gaps of 1 and 2 cycles in all end no block, and a continuous ``smp_valid``
never does. Such gaps between a word's vector and its block's last vector
delay the report by their length, to 24 cycles at most.

An example in W: the window is ``c = 806``, so the block ends with vector 101,
and the window starts in vector 100. The word is at 805, in vector 100, which
is at the input register in cycle ``t``, and ``smp_valid`` is low from ``t+1``
to ``t+16``. The block ends in cycle ``t+3`` with vectors up to 100, and the
report leaves 23 cycles after vector 100, against 21 without the gap. Vector
101 arrives in ``t+17`` and ends the tail, whose result is dropped, and the
next block ends with the window ``c = 870``, at vector 109. Had the word moved
one sample later, to 808 in vector 101, the split block would have missed, and
the tail's result would have given the report 21 cycles after vector 101.

Floorplan, sizes and margins
============================

The lane outline follows from the lane's synthesised cell area, and the top's
from the lane row, the memories and the pins. The floorplan step prints the
cell area, core and die it derives, and the run records keep them.

Planned size
------------

The requirements estimated 21,000 cells for a lane (18,000 logic cells
beside 3,000 flops), 17,000 for the top's own logic, and about 185,000
placed instances for the whole engine, which is ``8 * 21,000 + 17,000``. At
``CORR_BITS = 8`` none of these holds. The plan now takes the size of each
unit from the synthesised netlists, as in the tables below. No logic was
added to reach a size, and none was cut.

The synthesised netlists are flat. Registers keep their RTL names, so their
unit is in the name, while the logic cells are unnamed. We count a logic
cell with the unit of the nearest register or memory that it feeds, walking
back from all of them at once. ``scripts/size_table.py --netlist`` prints
the tables from a netlist (with ``--open u_estimator u_control`` for the
top's submodules).

Figures from run r28 (the synthesis of the release run).

================================================================ ========= ======= =======
Lane unit                                                        Registers Logic   Cells
================================================================ ========= ======= =======
lag                                                              784       3,932   4,716
correlator                                                       972       2,711   3,683
window                                                           1,024     1,248   2,272
word128                                                          304       694     998
lane output (``Ca``/``Cb`` delay, stage flags, output registers) 321       544     865
magnitude                                                        90        613     703
peak hold                                                        104       171     275
logic that feeds output ports only                               0         64      64
clock (mux, gate, reset synchroniser)                            18        29      47
total                                                            3,617     10,006  13,623
================================================================ ========= ======= =======

The lane is planned at 13,600 cells, 3,600 of them flops. It has 617 more
registers than the estimate, whose 3,000 are the count at ``CORR_BITS = 6``,
and 7,994 fewer logic cells. Most of the lane's logic is adders, and the
kit's full adder (FAx1) makes one adder bit in one cell, where the estimate
counted several gates. Of the lane's cells, 2,038 are full adders. The lag
and the correlator are 62% of the lane. The lane's RTL is that of
release 1.0.

Figures from run r53 (the synthesis of the release run of release 1.7).

================================================== ========= ======= =======
Top unit                                           Registers Logic   Cells
================================================== ========= ======= =======
qualification, states, flip and turn (tracker)     523       7,066   7,589
per-bin pass                                       636       5,051   5,687
FFT                                                989       3,484   4,473
arbitration                                        260       3,404   3,664
block scheduler                                    181       1,871   2,052
CORDIC, frequency                                  59        1,309   1,368
CORDIC, phase                                      59        1,187   1,246
APB                                                332       737     1,069
ingress                                            485       267     752
capture                                            174       269     443
memory ports                                       0         427     427
report register, previous phase and control state  83        326     409
twiddle lookup                                     76        191     267
broadcast logic at the lanes' pins                 0         244     244
estimator sequencing and table loader              75        148     223
estimate port                                      53        152     205
clock muxes, clock gates and synchronisers         58        33      91
logic that feeds output ports only                 0         65      65
total                                              4,043     26,231  30,274
================================================== ========= ======= =======

Release 1.7 has 452 cells more than release 1.6 (r51, 29,822 cells, 4,065
flops) and 22 flops fewer. The control gained 2 flops for the rephase (the
armed word and the rephased result) and a 16-bit choice of the frequency
unit's input, which with its draw is most of that unit's 171 more cells. The
report register lost 24 flops: the report's timing, magnitude and end flag
now go to the pins from the tracker's registers, which hold from one hit to
the next. The top's two chains hold 3,977 of the 4,043 flops, 1,989 and
1,988.

Synthesis draws again with every change of the RTL, so each unit's logic
moves by up to about 150 cells from one release to the next with no change
of its own.

The top's own logic is planned at 30,300 cells, 4,050 of them flops. That is
13,274 cells above the estimate. The per-bin pass, with two complex
multiplications for each bin, and the FFT together have 10,160 cells, 34% of
the top. The tracker has 7,589, then come arbitration of the eight 30-bit
metrics with the winner's record, the block scheduler and the two CORDICs.

The placed count comes from the routed layouts (``9_route.def`` of the lane
and ``11_eco.def`` of the top), by the names that the flow gives the cells
it adds, with ``scripts/size_table.py --def``. Logic is what synthesis made,
and remapped logic what the timing repair rebuilt. Macros (the lanes at the
top and the eight memories), fillers and decaps are not counted. The lane
has 17,999 fillers and decaps and the top 89,087 (r53). ``make added-cells`` sorts
the hold, repair, port and remapped cells further by place and cause (run
records r29 and r30).

Figures from run r53.

=========================== ======= =========== ======= =======
Kind                        Lane    Eight lanes Top     Engine
=========================== ======= =========== ======= =======
logic                       13,532  108,256     27,565  135,821
remapped logic              124     992         5,193   6,185
taps                        1,038   8,304       10,867  19,171
clock buffers               167     1,336       347     1,683
hold buffers                441     3,528       2,702   6,230
repair buffers              553     4,424       11,662  16,086
port buffers                313     2,504       228     2,732
scan output gates, buffers  4       32          6       38
total                       16,172  129,376     58,570  187,946
=========================== ======= =========== ======= =======

The engine is planned at about 188,000 placed instances: 16,200 in each lane
and 58,600 in the top, close to the estimate's 185,000. The eight lanes are
38,624 below ``8 * 21,000``, and the top is 41,570 above its 17,000, because
the estimate counted only the top's synthesised cells. The top's die has
fifteen times the lane's area, so it takes 10,867 taps, and the repair of its
long wires and its arithmetic adds 14,364 hold and repair buffers. Against
release 1.6 (r51, 187,582) the top has 451 more hold buffers, 168 of them on
the memory ports and 107 on the scan chains, 1,039 fewer repair buffers and
1,282 more remapped cells. Sign-off's placed cell counts leave the taps out.

Lane outline
------------

``CORR_BITS`` was chosen at the first synthesis of the lane, which gave 7,095,
9,402 and 11,537 cells at ``CORR_BITS`` 4, 6 and 8. The requirements allowed
about 21,000 cells for a lane, so 8, the nearest, is used. In the flow the
lane synthesised then to 13,691 cells, 3,618 of them flops, with 2,152 um2
of cell area, and the outline below is derived from that. The lane of the
release run synthesises to 13,623 cells with 2,153 um2 (r28), which the
outline holds unchanged.

The floorplan counts each flop at the area of its scan twin, because the scan
swap comes after it, which gives 2,416 um2. At 58% utilization the core needs
4,165 um2. With a 1:3 core and the short side south, ``w * 3w = 4,165`` gives
``w = 37.3`` um. Rounded up to whole sites and rows the core is 37.31 x
112.05 um (4,181 um2, 57.8%), and with a margin of four rows (1.08 um) on each
side the lane is 39.47 x 114.21 um. The lane routes on M1 to M5 and takes its
supply on M5.

All lane pins are on the south edge. At ``CORR_BITS = 8`` there are 317, 141
inputs and 176 outputs. On every second M5 track (0.096 um) they take 30.3 um
of the 37.3 um core width.

Top outline
-----------

The eight lanes stand in one row in the east part of the top. The 8 um gap
between them becomes 8.05 um on the macro placement grid, which leaves 1.95 um
of the 10 um channel limit. The row is ``8 * 39.47 + 7 * 8.05 = 372.1`` um wide
and ends 10 um from the east edge, so it spans x = 67.8 to 439.9 um. The
lanes' south edges are 25.9 um above the die's south edge, and the strip under
them holds the ingress, the broadcast, arbitration, the CORDICs, control and
the report. The west part, 57.8 um wide and 10 um from the lane row, holds the
memory cluster (x = 12.1 to 53.5 um) and the FFT, with the APB logic along the
west edge. The die is 450 um wide. The lanes (114.2 um) with the strip below
and 9.9 um above make it 150 um high, 3:1 with the long side south::

   north
   +-----------------------------------------------------------------------+
   | APB | u_ref     | FFT  | u_twiddle |    L0  L1  L2  L3  L4  L5  L6  L7   |
   |     |           | and  | u_data3   |                                     |
   |     | u_est1    | pass | u_data2   |  39.5 x 114.2 um each, 8 um apart   |
   |     |           |      | u_data1   |                                     |
   |     | u_est0    |      | u_data0   |  ingress, broadcast, arbitration,   |
   |     |           |      |           |  CORDIC, control, report (strip)    |
   +-----------------------------------------------------------------------+
   south: estimate port | report | clocks | samples

The three 256x64 memories (16.72 x 42 um each) stand in one column with the
estimate buffers nearest the south edge, 126 um high. The four register files
(8.36 x 28 um) and the twiddle memory (14.63 x 6 um) stand in a second column,
118 um high. The FFT and per-bin pass sit in the channel between the columns,
and both columns are oriented with their pins towards it. The macros take about
3,130 um2.

The top's own logic synthesises to 26,659 cells, 4,030 of them flops, with
3,723 um2 of cell area (r28), against roughly 9,000 um2 in the strip and
6,000 um2 in the west part around the memories. The top is sized by the lane
row and the pins, not by its own cells.

Pins
----

The south edge carries, west to east: the estimate port under the memory
cluster, the report, the clocks, and the samples. The sample pins sit under the
middle half of the lane row, from about x = 170 to 350 um, so the broadcast
reaches both ends of the row equally. The clocks stand just west of them, and
the root of the clock trunk is at the middle of the row, reached by one M7
route common to all branches, which adds delay but no skew.

The order inside the groups is set by the neighbours, because both are already
placed. The deserializer uses a bit-major order: for bit 0 of samples 0 to 7, I
then Q of each sample (``smp_data[0]``, ``smp_data[8]``, ``smp_data[16]``,
``smp_data[24]``, and so on), then bit 1, up to bit 7. So the broadcast has to
cross itself once. We make that crossing in two horizontal M6 buses of the top
(current and previous vector) in the strip, which each lane taps. The equalizer
interleaves ``est_rdata`` I and Q bit by bit, ``est_rdata[b]`` then
``est_rdata[16+b]`` for ``b = 0..15``.

=========== ========================================== =====
Edge        Groups                                     Pins
=========== ========================================== =====
south       estimate 44, report 49, clocks 3, samples  225
            129
west        APB 90, control 2, test 38                 130
=========== ========================================== =====

Power grid and IR drop
----------------------

The IR-drop limit of 3% per rail is shared between the levels, since a lane
cell sees the drop in the top grid at the M5 pins of its lane plus the drop
inside the lane. A lane gets 1%: its grid runs on M1 to M5 over a 39.5 um width.
The top gets 2%: its M6 and M7 grid carries the current of all eight lanes and
the macros along 450 um. The macros count at 3 mW per 64x64, 5 mW per 256x64
and 1.5 mW per 64x28, 28.5 mW in all.

Clock tree budgets
------------------

``clk_w``, ``clk_n`` and ``scan_clk`` run in a balanced binary trunk from the
south pins to the clock pins of the eight lanes and the top mux. The insertion
delay limit is 600 ps in both modes:

================================================================== =========
Segment                                                            Estimate
================================================================== =========
pins to the trunk root and through the trunk to the nine muxes     200 ps
clock mux (gate, OR, test mux)                                     80 ps
tree from the mux to the registers (about 3,600 flops a lane)      220 ps
total, leaving 100 ps                                              500 ps
================================================================== =========

The skew limits are 80 ps within a lane and 100 ps across lanes and top. If the
tree of each partition keeps its spread within 80 ps and the nine mean
insertion delays agree within 20 ps, any register pair across a boundary is
within 100 ps. A lane-to-top path in W then has ``1,000 - 100 - 30 = 870`` ps
for clock-to-output, wire and setup, before 5% OCV.

The top's tree
--------------

The top's own tree starts at its clock mux. The register tree is built with a
skew bound of 40 ps, and the two clock gates of the estimator (the datapath
and the capture) sit at the mux's output with trees of their own, so that
their registers are not a gate's delay later than the rest. The lanes'
registers sit at the lane pin's arrival plus the lane's own latency (about 282
ps at SS), and the top's branch of each trunk is padded until the top's
registers arrive with them.

Those balances are made three times. The tree stage makes them on estimated
wires, in steps of a whole pad buffer. Global route makes them again on the
routes' parasitics, before its repair, and the ECO stage once more on the
extracted wires of the detailed route, before its own repair. In the two later
stages a branch whose registers are more than 8 ps ahead gets one buffer ahead
of its gate or trunk buffer, of the size (from six) whose delay comes nearest
the gap, and a branch that is late loses one of its pads if that narrows the
gap. We balance the gates' branches to the register tree, and then the engine's
branch of ``clk_w``, ``clk_n`` and ``scan_clk``, and ``scan_clk``'s branch to
the APB clock's mux, to the lanes. Release 1.1 made the balance on estimated
wires only, and its routed top ran 34 ps ahead of the lanes.

One group is clocked apart on purpose. The memories' timing view asks 50 ps of
hold at every corner, and hung on the register tree's leaves behind a buffer of
their own they were clocked 30 to 65 ps after the registers, which took some
2,000 hold buffers at their pins. Each memory's buffer now climbs the register
tree, a level at a time and to beside its new driver, until the memory's clock
pin comes within 12 ps of its target, 10 ps ahead of the register tree's mean
arrival at SS in W. A level that would take it more than 12 ps past the target
is not climbed. Their inputs had 81.5 ps of setup in W at SS (r28), which the
offset spends, and their read data gain it. The memories are the only
deliberate offset:

========================================  ========================  ============
Clock pins                                Offset at SS, tree stage  Reason
========================================  ========================  ============
``u_data0`` to ``u_data3`` (``rclk``,     10 ps ahead of the        memory hold
``wclk``), ``u_ref``, ``u_est0``,         registers' mean, within
``u_est1``, ``u_twiddle`` (``clk``)       12 ps either way
========================================  ========================  ============

The skew limits are measured with the memories counted (the clock check lists
them apart as well). After routing, the balance holds the top's mean within 8
ps of the lanes', so a memory 22 ps ahead of the mean stays well inside the
100 ps across lanes and top.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, in the clock of the
mode. The internal share is the period less the external delay and the setup
uncertainty (3% of the period). Minimum input delays are 0, so input paths must
also cover hold against a clock that arrives late at the input register.

================================================ ======== ======== ======== ======== ========
Ports                                            Budget   W ext    W int    N ext    N int
================================================ ======== ======== ======== ======== ========
``smp_data``, ``smp_valid`` in                   45%      450      520      720      832
``rpt_data``, ``rpt_valid`` out                  50%      500      470      800      752
``est_raddr``, ``est_ren`` in                    40%      400      570      640      912
``est_rdata``, ``est_rvalid``, ``est_ready`` out 50%      500      470      800      752
APB in and out (``pclk``, w and n)               40%      4,000    5,700    4,000    5,700
every port in shift and capture (``scan_clk``)   40%      4,000    5,700    4,000    5,700
================================================ ======== ======== ======== ======== ========

All figures are in ps. The lane ports are registered on both sides (broadcast
register to window register, lane output register to arbitration), and the lane
constraints give each side half of the cycle less uncertainty. The lane's data
inputs (``smp_data``, ``smp_valid``, ``ctl_*``) take a minimum input delay of
20 ps in every mode, because the top launches them from its broadcast
registers, balanced to the lanes' arrival, so they change at least a
clock-to-output and the broadcast wire after the lane's clock. In r28 the top's
paths into the lanes' pins kept at least 44.6 ps of hold. The top's timing of
the lane's views and flat timing hold the top to those 20 ps, and the eight
lanes need no hold buffers of their own on those inputs.

Targets
=======

========================== ==================================================
Target                     Value
========================== ==================================================
throughput                 8 samples per cycle, every cycle, in W and N
report latency             at most 24 cycles, pins to pins
estimate latency           at most 3,000 cycles after the end of the field
clocks                     ``clk_w`` 1.0 GHz, ``clk_n`` 625 MHz, ``pclk`` and
                           ``scan_clk`` 100 MHz
uncertainty                setup 3% of the period, hold 10 ps
timing                     setup and hold in w, n and shift at SS with 5% OCV,
                           hold also at FF
``clk_acq`` skew           80 ps within a lane, 100 ps across lanes and top
``clk_acq`` insertion      600 ps in both modes
lane                       1:3, short side south, 58% utilization, M1 to M5
top                        about 3:1, long side south, channels at most 10 um,
                           M1 to M7
SLVT cells                 at most 25%
static IR drop             3% per rail, 1% in a lane and 2% in the top
scan                       18 chains, none over 2,000 flops
mode switch                no ``clk_acq`` pulse under 500 ps, W to N to W
                           under traffic in the zero-delay netlist
                           simulation, and acquisition restarted within 64
                           cycles
========================== ==================================================

The testbench's measured figures are given in the design review table, and
those of the layout in the run records.

Verification
============

The top's testbench drives the pins with the cases that the reference model
writes and checks reports, estimates and registers at the ports only. The
sign-off adds line and branch coverage and a draw of mutants over the RTL. A
mutant that survives is answered with a new check where some input sequence
shows it, and otherwise with an argument below.

Beside the model's reports, the step and requirement cases carry a list of
their words from the generator's own placement, and the testbench checks each
report against the requirements as well: every word after the detection (the
requirement cases: every word whose vector reaches the pins 16 or more cycles
after the detecting word's, the third of a clean start, and the end marker)
gets exactly one report with its timing, at most 24 cycles after the pin cycle
of the vector that holds its last sample, gap cycles counted, with the end
flag where it belongs and a frequency field within the accuracy that `The
report`_ gives. A report that belongs to no listed word fails too. The run
``steps`` plays these cases. A list with a wrong frequency and a wrong timing
field must fail this check (``make sim-words-bad``). The runs ``dr1``, ``dr4``
and ``dr6`` play the cases of release 1.3's function faults in the same way:
a hit at ``tp`` after a missed word (``lag_miss``), a faded word before the end
marker (``marker_fade``), a preamble that drifts a sample a word with one to
three missed words (``drift_miss``, ``drift_misses``), weak words after a fade
(``weak_flip_w``), an end marker decided right after the return to SEARCH
(``late_marker_w``) and a stale block window split by a gap
(``stale_window``). Each failed on the RTL of release 1.3 (run record r38). The
runs ``dr6``, ``review`` and ``steps`` play the cases of release 1.4's faults
and of the design review of their mend in the same way: two or three missed
words before the end marker (``marker_fades``), a second gap inside a tail of
two vectors (``tail_gap_w``), gaps at both vector boundaries of a window of
three vectors (``window_gaps_w``) and a second tail that the next block
follows closely (``chain_restart_w``). The first two failed on the RTL of
release 1.4 (run record r46), the last two on that of 46c037f (r47). The runs
``dr6`` and ``review`` also play the cases of release 1.5's faults: an end
marker after two or three missed words before any report of its TRACK
(``marker_unreported``) and a gap that closes a window right after a second
tail (``second_tail_w``). Both failed on the RTL of release 1.5 (run record
r49). The run ``dr6`` also plays the cases of release 1.6's fault: detection
runs whose last two results come two cycles apart, in the short block after
the first window (``short_block_w``, ``short_block_n``). Both failed on the
RTL of release 1.6 (run record r52).

The random run (``make sim-random``) checks the same rule on frames that the
generator draws from a fixed, printed list of seeds: words that stay, step
once, or move by a sample on every word, earlier or later, with gaps of 1 to 16
cycles placed at random, next to word ends and inside tails too, in W and N,
at every field phase. It counts the words placed, required and reported, the
reports at a wrong timing and the late ones, and the worst latency, and fails
on any miss. CI plays 256 frames (seeds 7001 to 7016) and ``make signoff``
2,048 (seeds 7001 to 7128), 16 frames a simulation. A list with one word's timing moved must fail it
(``make sim-random-bad``).

For example, lane 2 with a ``pk_cb_i`` that reloads in every cycle survived the
top's testbench. The arbiter takes the winner's record one cycle after
``pk_valid``, so it then sees the ``Cb`` of the vector after the block end. In
W a repeated word has ``Cb = 0`` one to seven vectors from its peak, and the
lane 2 decoy of ``margins`` peaks in the first vector of its blocks, where that
vector is a whole word later and has the same ``Cb``. The case ``decoy`` puts a
``Ca = Cb`` decoy on lane 2 with its peak in the middle of the block, which
such a lane lets qualify, and the testbench then sees three reports of the
decoy that must not come.

Memory enables
--------------

A read whose data nothing uses costs power but changes no pin, so the
testbench cannot see it. We therefore run the testbench once more in the
simulator with a probe bound into each memory macro (``make sim-memories``, every
run that the design description lists). The probes count the cycles in which
each memory is enabled and check the reads against the rules below, which
follow from `Channel estimate`_. The sign-off's own bench may not reach inside
the design, so it runs without them.

#. Only the FFT reads the data memories. Stages 0 to 7 read 256 words each
   and stage 8 reads 256, which makes 2,304 reads an estimate. Reads less
   than 64 cycles apart belong to one estimate, because the next field takes
   64 vectors to capture.
#. ``u_ref`` and ``u_twiddle`` are read only during an estimate, that is while
   the FFT reads the data memories and in the 10 cycles of the pass pipeline
   after its last read (see `Cycle budget`_). The last reference read comes 9
   cycles after it. APB only writes the two tables.
#. An estimate reads ``u_ref`` at most 256 times, once for each bin pair, and
   ``u_twiddle`` at most 2,560 times, once for each butterfly of stages 0 to 7
   and once for each bin of the pass. Exponents that are multiples of 128 need
   no table read, so ``dr8`` reads the twiddles 2,042 times.

Each run prints the enabled cycles of every memory and passes with MEMORY
CHECK PASS. ``make sim-memories-bad`` applies mutant 110 to a copy of the RTL,
and its ``dr8`` run must fail with ``u_ref read before any FFT``.

The same runs, and each run of the random frames, carry the tracker's turn
check. It counts the loads of the turn reference and fails a load whose
products changed in the cycle before, which the two-cycle path from the
products to the reference does not allow (see Modes and timing runs). Each
run passes with TURN CHECK PASS and the number of loads. ``make
sim-turn-bad`` loads the products a cycle after the result in a copy of the
RTL, and its ``dr8`` run must fail with ``products changed in the cycle
before``.

Mutants that no pin shows
-------------------------

Three mutants of the sign-off's draw for release 1.7 survive every run: 17,
26 and 99. None of them changes a pin under any input that this
specification allows, so no test at the pins can catch them. Mutants 17 and
26 make the same changes as mutants 16 and 26 of release 1.0's draw, in
files that have not changed since. For release 1.1 each of those was applied
to a copy of the RTL, and every output pin of all twelve runs was compared,
event by event, with the unmutated design; the traces were identical.
Mutant 99 makes the change of release 1.3's mutant 92, and its argument
below rests on reasoning and on the sign-off's own runs of it, which all
passed. Release 1.5's draw also left its mutant 109 (release 1.3's 108),
which the draws of 1.6 and 1.7 do not hold (their 109 is another mutant,
which the bench catches). The argument below still holds, because the load of
``cap_fs`` did not change. Release 1.4's mutant 92 (``run == 0`` stuck at 0
where the tracker settles whether a result is kept) drops a split block that
starts a detection run from the kept peaks, and the case ``kept_split_w``
catches it with an end marker that is the run's third word (run record
r44). Mutant 110 survived release 1.0's draw in the same way as 17 and 26,
and it stays as the case that the memory check above must catch.

====== ================================== ===========================================
Mutant Change                             Effect
====== ================================== ===========================================
17     ``acq_perbin``, bit 8 of           none, the compare does not depend on the bit
       ``turned_real_wide`` inverted at
       the input of the upper ``sat16``
       compare (``value > 32767``)
26     lane 2, first flop of              lane 2 can leave reset one cycle early, while
       ``u_rst_sync`` clocked on the      ``ctl_clear`` still flushes it
       falling edge of ``clk_acq``
99     ``acq_tracker``, the register      the register toggles between loads, and
       ``report_on_track`` read inverted  holds its loaded value again in the one
       everywhere, its own hold included  cycle that reads it
109    ``acq_tracker``, ``cap_fs`` loaded ``cap_fs`` holds the step-1 fields of the
       when ``capture_start`` is low      cycle before ``capture_start``, which are
       instead of high, release 1.5's     the same, since results come at least
       draw                               two cycles apart
110    ``acq_fft``, ``lead_valid`` stuck  extra reads of ``u_ref`` and ``u_twiddle``
       at 1 (through its ``lead_high``    whose data is never used
       term), release 1.0's draw
====== ================================== ===========================================

**Mutant 17.** Release 1.0's draw numbered it 16. The upper compare of
``sat16`` asks whether a 19-bit signed value exceeds 32767. That is true
exactly when bit 18 is 0 and at least one of bits 17 to 15 is 1, so bits 14 to
0 never decide it. With bit 8 inverted the compare gives the same answer for
every value, and ``sat16`` the same result. An enumeration of all 2^19 values
confirms it. The sign-off's proof left this mutant undecided, which is why it
is counted as a survivor.

**Mutant 26.** The mutant moves only the edge on which lane 2's first reset
flop takes its 1. ``clk_acq`` runs on ``clk_w`` through a reset (see
`Clock mux`_), and the cases follow the point in the ``clk_w`` period at which
``acq_rst_n`` rises:

#. The assertion clears both flops asynchronously, so no clock edge takes
   part in it.
#. A release in the second half of the period (after a falling edge) is taken
   by the first flop at the next falling edge, half a cycle after the next
   rising edge, and lane 2 leaves reset on the same rising edge as before.
#. A release in the first half of the period, after a rising edge ``P``, is
   taken at the falling edge that follows. Counting the rising edges after it
   as ``P+1`` and ``P+2``, lane 2 leaves reset at ``P+1`` instead of ``P+2``,
   one cycle ahead of the other lanes and the top. The top is still in reset
   at ``P`` and ``P+1``, so ``clear_count`` is 4
   and the broadcast register has ``ctl_clear`` high at ``P+2``. The lane's
   ``flush`` (``ctl_clear`` or its own reset) is therefore high in the same
   cycles as before, and ``pk_valid`` stays low. This is the skew between
   partitions that the 4-cycle clear after a reset is there for (see
   `Resets`_).

Only a pulse on ``acq_rst_n`` that begins after a rising edge and ends before
the next falling edge would leave ``ctl_clear`` low at ``P+2``. Such a pulse is
far below the minimum of 16 ``clk_w`` cycles. The testbench releases
``acq_rst_n`` 0.1 or 0.25 of a period after a rising edge of the case's
clock, and the third case occurred in ten of the twelve runs. In the mutated
copy, lane 2's reset rose one cycle ahead of lane 1's at each of those
releases, always with ``ctl_clear`` high, and no pin changed.

**Mutant 99.** Release 1.3's draw numbered it 92, release 1.4's 95,
release 1.5's 94, and the draws of 1.6 and 1.7 99. ``report_on_track`` is loaded on a hit, or on a word that
continues a detection run, and read only by the report register and the
frequency register of the control, in the fourth cycle after the decision
(``fire_delay``). The mutant inverts the register's output at every reader,
and its own hold path is one of them, so between loads the register takes its
inverted output in every cycle and toggles. Loaded with ``v`` at the hit, it
outputs ``~v``, ``v``, ``~v`` and ``v`` in the four cycles after, so the report
register reads ``v`` as the design does. The next load comes with the next
hit or measured word. In TRACK the block window follows the word, so two hits
are about a word apart, and the report fields rely on that as well. A result
within four cycles of a measured word drops the measurement, and a load
without a fire is never read. A rephased result's fire, which a miss can
send without a load, takes the turn whatever the register holds. A test at
the pins cannot tell the two apart.

**Mutant 109 of release 1.5.** Release 1.1's draw numbered it 106, and release 1.3's 108. The tracker loads ``cap_fs`` with ``8*kp + lane + 1`` from the
step-1 fields in the cycle of ``capture_start``, and the capture reads it only
with ``cap_arm``, one cycle later. The mutant loads it in every other cycle
and holds it in that one, so at ``cap_arm`` it holds the step-1 fields of the
cycle before ``capture_start``. A result that enters the tracker in cycle
``t`` sets the step-1 fields at ``t+1`` and is decided at ``t+2``, so the two
values differ only if another result enters at ``t+1``. Results come at least
two cycles apart:

#. The lane records and the arbiter follow ``ctl_block_end`` by a fixed
   number of cycles, so block results are never closer than block ends.
#. A block holds two vectors at least, and after a block end the next one
   comes two vectors later at the earliest, three after a gap close (see
   `Block ends`_).
#. A tail vector that arrives in the cycle after its close ends the tail a
   cycle later, so a gap close and its tail's end are two cycles apart at
   least, and a second tail ends three cycles after the first at the
   earliest (see `Gaps in smp_valid`_).
#. A tail that is taken enters the cycle after its split block's decision, at
   least three cycles after that block's result.

The reference model stops with an error on two block ends closer than
two lines, and it met none over the cases and the 1,200 random
frames of the diagnosis (run record r33). The count of results in
consecutive cycles in the simulator's runs is from release 1.1 and was not
taken again.

**Mutant 110.** The draw of the earlier runs numbered it 108, and the draw of
release 1.1 does not hold it. ``lead_valid``
is high for the lead of a low bin (``slot_valid[4] & slot_final[4]``) and of a
high bin (``lead_high``). Only ``acq_perbin`` uses it, as the phase ramp's
twiddle request and as the input of the ``bin_valid`` pipeline, which enables
the ``u_ref`` read, the ``reference_word`` load, the estimate write and
``pass_done``. Held at 1, it still changes no pin. During stage 8 it is high
from the first lead to the last anyway. The entries that it adds elsewhere
carry ``bin_high = 0``, so they write no estimate word and end no pass, and
their ``reference_word`` loads are overwritten by the next low bin of a pass.
Their twiddle requests lose the mux to the FFT or fall where no butterfly
result is written. An abort or reset still clears ``bin_valid``, and an APB
load still wins the address and write enable of both tables.

What it does change is the enable of ``u_ref``, which is then read in nearly
every cycle after the reset, and of ``u_twiddle`` a little. The memory check
fails every run of the mutated copy at the first of these reads, a few cycles
after ``acq_rst_n`` rises and long before any FFT (``u_ref read before any
FFT``). In the simulator's runs ``u_ref`` was enabled in 30,426 to 65,086
cycles, against 512 to 2,304 without the mutant (256 to 2,048 reads, the rest
loads).

RTL freeze
==========

The RTL is frozen from the first full pass, in which both levels were routed to
GDS and went through whole sign-off runs. Its last change made a record that a
clear drops leave the lane's outputs as they were. From now on a change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and the run record that follows it names that reason. The limitations
below are open under this rule.

Nine changes have been made under it, three of them before release 1.0.
The testbench case ``gaps`` gave report 1 25 cycles after its word's last
sample, behind a 4-cycle gap, and
``gaps_n`` gave report 0 after 37 cycles, behind a 16-cycle gap. The gap
close (see `Gaps in smp_valid`_) changes the lane, the block scheduler and
the control. The testbench cases ``dr1_n``, ``step_end_w`` and
``step_end_n`` gave no estimate, because the old flip test compared lane lags
that were weak after a step of the timing. The tracker now takes the flip
from the turn between peaks (see `End marker and flip`_). The reference
model changed with both. A third change followed from the layout of the
two: the dropped tag at the head of the block queue gates both CORDICs, and its
select from the read pointer missed setup by 45.9 ps in W (run r17). The tag
now has a register of its own, which holds the same value in every cycle.

A fourth change makes release 1.1. Its reason is the testbench's steps run,
which release 1.0 failed in all three of its cases, in W and N. In
``step_gap_w`` and ``step_gap_n`` a word that moved one sample later into a
guard vector that a gap held back got no report, and a word that moved one
sample earlier before a gap of ``g`` cycles was reported after ``22 + g``
cycles (25, 26 and 38 for gaps of 3, 4 and 16). In ``step_freq_w`` and
``step_freq_n`` the frequency of a word one sample off the word before it was
up to 91 steps wrong in W and 163 in N, against the limit of 8, and about half
a turn wrong on a stepped end marker. The scheduler, tracker and control
changed as `Gaps in smp_valid`_ and `The report`_ describe, and the reference
model with them. The first routes of the change missed setup in W, so the
start of both CORDICs and the frequency unit's input select now come from
registers. Both levels kept their ports, pins and outlines. The lane did not
change. In the release run r28 the steps run passes.

A fifth change makes release 1.3. Its reason is the requirement cases of the
testbench (``req_w1``, ``req_w2``, ``req_n1`` and ``req_n2``) and its random run,
which release 1.2 failed: in the random run 288 of 2,696 required words got no
report and the latest came 36 cycles after its word, and in the cases up to 13
required words of a case were lost and reports came up to 86 cycles late. The
cause was the block rule, which ended each block one vector after the peak
found last and mended the gaps next to a moved word one case at a time (run
record r33). The scheduler now ends each block with its word's window, as
`Block ends`_ derives, the tracker counts every result after the detection and
puts split blocks aside in SEARCH too, and the frequency unit always takes the
lag. The reference model changed first. Every existing case keeps its words;
the differences in its reports (more words reported after a detection, earlier
block lines, a few frequency fields one step off where a block now holds other
vectors) are listed in run record r33. Both levels kept their ports, pins and
outlines, and the lane did not change.

A sixth change, in the same release, shortens the start cycle of both angle
units. Draw 2 of the top's synthesis missed W after placement by 43.0 ps on the
frequency unit's input select, fold and first rotations (run record r32). The
unit now forms the half turn and rotation 0 as four sums of its inputs, picked
by quadrant, which gives the same angles bit for bit.

A seventh change makes release 1.4. Its reason is six function faults of
release 1.3 that its bench did not hold: a frequency across a missed word, an
end marker hidden by a faded word or invented after one, reports lost when a
drifting preamble misses words, a capture of a field that was never written,
and a word dropped with a tail in SEARCH (run record r38). The tracker,
scheduler and control changed as `Block ends`_, `End marker and flip`_, `The
report`_ and `Gaps in smp_valid`_ describe, and the reference model with
them (run records r40 to r42). Every committed case kept its reports, and six
reports of the step cases end their block a vector later. Both levels kept
their ports, pins and outlines, and the lane did not change.

An eighth change makes release 1.5. Its reason is two function faults of
release 1.4 that its bench did not hold: an end marker hidden by two or three
missed words before it, and a report held past 24 cycles by a second gap
inside a tail of two vectors (run record r46). The design review of the mend
added two more of the same kind, a report held by short gaps at both vector
boundaries of a window of three vectors and a word lost when the block after
a second tail restarted the angle units (TR-1 and TR-2, run record r47). The
tracker, scheduler and control changed as `End marker and flip`_, `Block
ends`_ and `Gaps in smp_valid`_ describe, and the reference model with them.
Every committed case kept its reports. Both levels kept their ports, pins and
outlines, and the lane did not change.

A ninth change makes release 1.6. Its reason is two function faults of
release 1.5 that its bench did not hold: an end marker after two or three
missed words before any report of its TRACK was not found, so its frame got
no estimate, and a gap that closed the block after a second tail sent a
vector that held part of the window into the next block, where one of two
words was lost (run record r49). The tracker, scheduler and control changed
as `End marker and flip`_ and `Gaps in smp_valid`_ describe, and the
reference model with them. Every committed case kept its reports. Both
levels kept their ports, pins and outlines, and the lane did not change.


Known limitations
=================

**A word after two misses.** A hit after two or more missed words, at ``tp``
or moved, has no measured frequency: its lag and the previous result join it
to blocks without a word, and a third of a turn over three words cannot be
told apart from its neighbours. It is tracked without a report (see `The
report`_). After one missed word the frequency is half the turn from the last
hit (the design review's DR-6 and RR-4, testbench case ``req_n2``).

**An empty block after the detecting word in W.** Where the detecting word
lies one sample earlier than the word before it, across a vector boundary,
the block after the detecting word's can be two vectors long and hold no
word. It counts as a miss. The word after the detecting word is then a hit
after one missed word before any report, tracked without a report, and three
missed words after the detecting word end the TRACK through the loss exit
before the end marker. The short-block sweep of ``scripts/model_sweeps.py``
lost 6 of its 43,008 frames so, all in W with word 0 at the first sample of a
block (run r52; release 1.6 lost these too), and the next-word sweep left the
word after the detecting word without a report in 8 of its 1,536 W frames
(442 on release 1.6, whose short block cut that word's turn as well). That
word reaches the pins 8 cycles after the detecting word, so the requirement
does not reach it, and the random run does not require it. A block without a word, which the scheduler counts as one, is not
changed in this release.

**Detection when the first words move.** While the blocks are still one word
long, a word that moved one sample can share a block with the word before it,
or leave a block without a word, which breaks the detection run (the design
review's RR-1). While the first words move by a sample a word in one
direction or back and forth, detection comes on the seventh word at the
latest in W and on the sixth in N, so a preamble of eight ``Ga`` words is
still detected before its last one (run r39 on the model of release 1.4,
every set of moves among the second to ninth words and every mixed pattern
among the second to eighth, at every place against the first blocks). Where
every word moves one sample earlier from the first, every word after the
detection was reported within 23 cycles (``scripts/latency_classes.py``, run
record r33). The requirement counts the words after the detection; a run
counted in words instead of blocks, as the review proposes, is not made in
this release.

The design review table lists each of the others with its case.
