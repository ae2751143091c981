=========================================
Antalaha-ACQ integration guide
=========================================

The receiver holds two acquisition engines, one per polarization. Each is a
hard macro ``acq_top`` of 450 x 150 um, placed with its long south edge
towards the ADC deserializer and the equalizer, and with its west edge
towards the host bus. Inside it the eight ``acq_lane`` partitions stand in a
row in the east and the eight memories in the west. The chip team places
and connects ``acq_top`` only. The lane's views are handed off as well,
because the top's netlist and SPEF hold the lanes as instances.

The ports, registers and cycle-level behaviour are in the interface
specification, and the design and its budgets in the specification. Every
figure names the run that made it (the runs are listed in the run table),
and each table names its run in a caption line. Every figure here comes
from run r43, the release run of release 1.4, which built both levels at
commit a6fb192 in a fresh clone beside the working checkout and ran the
whole sign-off and the project's own checks, unless a caption or the text
names another run. A figure that r43 did not measure again keeps the run
that made it, such as the lane's hold buffers by place (r31). Release 1.3
was signed off by run r37 at commit c5a17c9, release 1.2 by run r31 at
commit d933103, release 1.1 by run r28 at commit 95331e7, and release 1.0
by run r24 at commit 0df47a1.

In r43 both levels signed off, ``acq_lane`` with 27 checks passed and
``acq_top`` with 29, and no check failed (SIGNOFF PASS at both levels). The
clone stood beside the locked files, so the lock check passed at both
levels too. The project's own checks passed as well: flat timing in all
twelve sessions, the clock check, the cell mix of each level, the floorplan
check, the hand-off views with their read-back check and its bad case, the
interface check of both levels with its bad case, the reset, mode-switch,
scan shift and tracker simulations and the memory enable check, each with
its bad cases, the tracker's turn check with its bad case, the random run's
long draw, and the top's power in N.

Changes in release 1.4
======================

Release 1.4 mends six function faults of release 1.3 in the top's
scheduler, tracker and control. The ports, their order and positions, the
outlines and the register map are as in releases 1.0 to 1.3, and the lane's
RTL did not change. The top's RTL changed, so every view of the top is new,
and the chip must take every view from the hand-off of the release run r43.

For the modem:

* **A hit after a missed word never reports the lag across the gap.** A
  word at the tracked position right after a faded word now takes half the
  phase turn from the last hit, as a moved word did already, and a word
  after two faded words is tracked without a report.
* **The end marker is found after a faded word.** The turn that tests for
  the marker joins the last kept peaks (qualified ones, in TRACK hits), so a
  faded word before the marker, or one before weak words, neither hides the
  marker nor makes a Ga word read as one (specification, End marker and
  flip).
* **A preamble that drifts by a sample a word keeps every report after missed
  words.** The block end moves in the cycle after the decision, and the
  window widens by a sample for each missed word.
* **A detection that comes right after the return to SEARCH captures only a
  field that was written.** Otherwise the frame is missed and the front
  estimate stays (interface specification, A new frame during the FFT).
* **No qualified word is dropped with a tail in SEARCH,** so detection comes
  on the third word after a gap next to a block window left by an earlier
  preamble.
* **The flip has two cycles.** It is read in the decision cycle from the
  turn products, the reference and the peak comparisons, which hold since
  the result or the decision before. The top's SDC gives those paths two
  cycles in W, N and mux, as it does the paths into the turn reference, and
  the hand-off SDCs of W and N carry both exceptions (run record r40).

Figures against release 1.3
---------------------------

The table sets the figures of r43 against those of r37. The lane's RTL,
constraints and layout settings did not change, and every figure of the lane
in r43 equals that of r37. The top's RTL changed in its scheduler, tracker
and control, and synthesis gives it 882 more cells than in r37, so the top's
placement, tree, buffers and timing are all new. W's margin at SS went down
from +39.1 to +37.3 ps in the top's sign-off and up from +36.3 to +37.7 ps
in flat timing. In both, the worst W path now runs from the phase unit into
the report register, and in flat timing a path of the tracker follows 0.1 ps
behind it (see `Port budgets`_). The top has 408 fewer hold buffers, and
254 stand at the memories' ports and inside their wrappers, against 661 in
r37 (see `Memories`_). For the chip, the largest change is again in the
clocks. ``clk_n`` now reaches the port registers 24.5 ps after ``clk_w`` at
SS, against 16.9 ps in r37, and the skew across lanes and top fell from
86.1 to 53.5 ps, because the memories' earliest clock pin arrives 33.8 ps
later (see `Clocks`_).

The random run's long draw (seeds 7001 to 7128, 128 runs of 16 frames in W
and N) placed 28,757 words, of which 21,599 needed a report. The engine
reported 22,434 words (22,430 in r37), with no required word lost and none
reported late, and its longest report latency was 23 cycles.

Figures from runs r37 (release 1.3) and r43 (release 1.4). Slack, arrivals,
insertion and skew in ps, power in mW at TT. Placed instances and buffers
are counted in the routed DEFs, with the tap cells but without the fillers,
and the longest chain of hold buffers by the added-cell query on the routed
top. Flat setup in shift and capture equals that in n at SS and TT in both
runs.

================================================== ======================= ======================= =====
Figure                                             r37                     r43                     Moved
================================================== ======================= ======================= =====
lane cells, synthesized                            13,623                  13,623                  no
top's own cells, synthesized                       28,709                  29,591                  yes
placed instances, lane                             16,172                  16,172                  no
placed instances, top                              56,279                  57,522                  yes
placed instances, engine                           185,655                 186,898                 yes
hold buffers, lane                                 441                     441                     no
hold buffers, top                                  2,534                   2,126                   yes
hold buffers, engine                               6,062                   5,654                   yes
most hold buffers in series from a top input       7                       7                       no
repair buffers, lane                               553                     553                     no
repair buffers, top                                11,988                  11,628                  yes
top setup at SS, w and mux                         +39.1                   +37.3                   yes
top setup at SS, n                                 +300.8                  +332.3                  yes
top setup at SS, shift and capture                 +298.1                  +326.3                  yes
top hold at FF, every mode                         +9.8                    +9.8                    no
lane setup at SS, w and mux, n, shift and capture  +42.3, +369.1, +414.8   +42.3, +369.1, +414.8   no
lane hold at FF, w, n and the other modes          +9.9, +9.3, +10.2       +9.9, +9.3, +10.2       no
flat setup at SS, w and n                          +36.3, +173.2           +37.7, +212.2           yes
flat setup at TT, w and n                          +210.9, +431.6          +190.2, +454.3          yes
flat setup at FF, w, n, shift and capture          +274.6, +549.2, +576.5  +250.0, +522.9, +585.3  yes
flat hold at SS, every mode                        +27.9                   +34.7                   yes
flat hold at TT, w and n, shift and capture        +18.3, +18.3            +19.6, +19.6            yes
flat hold at FF, w, n, shift and capture           +9.9, +9.0, +5.9        +10.3, +9.5, +7.6       yes
mean arrival at the port registers, W, SS, TT, FF  464.3, 345.0, 277.5     463.2, 343.8, 276.5     yes
mean arrival at the port registers, N, SS, TT, FF  481.2, 357.6, 287.2     487.7, 361.6, 289.9     yes
mean arrival at the top's registers, SS, W         446.6                   445.5                   yes
mean arrival in each lane, SS, W                   453.9 to 462.6          455.1 to 463.8          yes
insertion delay at SS, W and N                     469.5, 479.1            470.8, 489.5            yes
insertion delay at FF, W and N                     272.1, 283.7            265.5, 279.4            yes
skew in a lane, SS and FF                          12.8, 8.3               12.8, 8.3               no
skew across lanes and top, SS and FF               86.1, 32.4              53.5, 22.8              yes
power of the engine, W and N                       166.9, 149.5            167.2, 149.7            yes
power of the top's own cells, W and N              16.2, 10.9              16.4, 11.1              yes
power of one lane, W                               11.11                   11.11                   no
static IR drop, lane, VDD and VSS                  0.24%, 0.23%            0.24%, 0.23%            no
static IR drop, top, VDD and VSS                   1.05%, 1.40%            1.27%, 1.40%            yes
static IR drop, sum, VDD and VSS                   1.29%, 1.63%            1.51%, 1.63%            yes
scan chains of a lane                              1,800 and 1,799         1,800 and 1,799         no
scan chains of the top                             1,995 and 1,994         1,994 and 1,993         yes
================================================== ======================= ======================= =====

Changes in release 1.3
======================

Release 1.3 changes the acquisition's block rule, and with it what the modem
sees on ``rpt_data``. The ports, their order and positions, the outlines and
the register map are as in releases 1.0 to 1.2, and the lane's RTL did not
change. The top's RTL changed in its scheduler, tracker and angle units, so
every view of the top is new, and the chip must take every view from the
hand-off of the release run r37.

For the modem:

* **Every word after the detection gets a report within 24 cycles.** The
  engine now ends each block with the vector that holds the last sample its
  word can take, and a gap in ``smp_valid`` closes the block as soon as it
  holds the first (specification, section Block ends). A report leaves 20 or
  21 cycles after its word's last vector without gaps, and 23 at most with
  them. Release 1.2 reported a word that had moved by a sample next to a gap
  up to 38 cycles late, or not at all.
* **Reports start one word earlier in N and two in W.** No block is discarded
  after a detection, so the first report is that of the word after the
  detecting one, where release 1.2 began with the first aligned block.
* **A word whose frequency cannot be measured is tracked without a report.**
  This is a word that moved after two missed words, or the word right after
  the detecting one in W when its block is short. A word that moved across
  one missed word takes half the phase turn from the last hit. A report
  never carries a frequency that the engine did not measure.
* **The angle units start on four sums.** The start cycle of both CORDICs
  forms the half turn and rotation 0 as sums picked by quadrant, which took
  release 1.2's worst path out of the frequency unit (run record r32). The
  angles are the same bit for bit.
* **The tracker's turn reference has two cycles.** The turn's direction is
  rounded from products that hold from one block result to the next, and
  the top's SDC gives the paths from those products to the reference two
  cycles in W, N and mux (run record r36). The hand-off SDCs of W and N
  carry the exception, and the testbench holds it with an assertion.

Changes in release 1.2
======================

Release 1.2 changes the layout of both levels and the lane's constraints.
The layout of release 1.1 added many hold and repair buffers that the design
did not need (r29 sorts them by place and cause), and release 1.2 takes out
what it can (r30 tries each fix). The RTL, the ports, the pin positions, the
outlines and the register map are as in releases 1.0 and 1.1. The abstract
LEFs of r31 are the same files as those of r28, and the interface check
passed on them (see `Interface check`_). The top's port budgets and its
constraints are unchanged, and its hand-off SDC gives the same delays,
counted from registers of the new netlist. The netlists, SPEF, Liberty
views and GDS are new, and the chip must take every view from the hand-off
of r31.

The changes, and what they mean for the chip:

* **The top's tree is balanced with the lanes after routing.** Release 1.1
  balanced the top's branch of the clock trunk to the lanes on estimated
  wires only, and once routed the top's registers ran some 34 ps ahead of
  the lanes (r29). Global route and the ECO stage now make the balance again
  on their own wires: first the branches of the estimator's two clock gates
  to the register tree, then the top's branches of ``clk_w``, ``clk_n`` and
  ``scan_clk``, and the branch of ``scan_clk`` to the APB clock's mux, to
  the lanes. In r31 the top's registers arrive at a mean of 460.3 ps at SS
  in W, among the lanes' means of 454.2 to 463.3 ps (the clock check). For
  the chip this moves the clock arrival at the port registers, which the
  chip's tree must be balanced to (see `Clocks`_). The specification
  describes the tree in section The top's tree.
* **The memories are clocked ahead of the registers on purpose.** The
  memories' timing view asks 50 ps of hold at every corner. In release 1.1
  they were clocked 30 to 65 ps after the top's registers, and their ports
  and wrappers took 1,985 hold buffers (r29). Each memory's clock buffer now
  climbs the register tree until the memory is clocked about 10 ps ahead of
  the registers' mean. In r31 their clock pins arrive at 429.5 to 469.9 ps,
  mean 447.2 ps, at SS in W, which is 13.1 ps ahead of the top's registers.
  The clock check now reports them as a group of their own, and they still
  count in the insertion and in the skew across lanes and top.
* **The lane's data inputs take a minimum input delay of 20 ps.** The top
  launches ``smp_data``, ``smp_valid`` and the ``ctl_*`` inputs of every
  lane from its broadcast registers, which are balanced to the lanes, so
  these inputs change at least a clock-to-output and the broadcast wire after
  the lane's clock. In r28 the top's paths into the lanes' pins kept at
  least 44.6 ps of hold. The lane's constraints of release 1.1 let them
  change at the clock edge, so every lane padded them again. The lane's own
  hold repair now also keeps 10 ps of margin in place of 15. Each lane has
  441 hold buffers in place of 741. The lane's pins face only the top, so
  for the chip nothing changes here but the count.
* **Hold is repaired once on the routed wires.** Before routing, the top's
  hold is now repaired only where it fails, with no margin. After the
  detailed route the ECO stage takes out spare hold buffers in passes over
  all of them, and only then repairs setup and hold on the extracted wires.
  In r31 global route left 3,430 hold buffers, the ECO removed 1,610 of them
  in seven passes and its repair inserted 568, so the top ends with 2,388
  hold buffers against 5,585 in r28. The ECO's margins for flat timing are
  now 25 ps of output hold and input setup, against 40 ps in release 1.1
  (see `Port budgets`_).
* **The top is placed at density 0.65, with wires estimated at M5.** The
  top is now synthesized at the tool's default draw (seed 0, no draw
  setting), where release 1.1 took draw 2 of four (r25). At the placement
  settings of release 1.1 (density 0.45, wires at the platform's mean over
  every layer) draw 0 missed W by 285 ps after placement repair, because the
  control's paths ran 3.4 times their span (r29). At density 0.65 the
  control's logic stays together, and the top's long wires, which run on M4
  to M7, are estimated at the resistance of M5. Draw 0 then met W after
  placement with +48.6 ps (r30). The top ends with 11,565 repair buffers
  against 12,842 in r28.

Release 1.2 set targets for these counts and for W's independence of the
synthesis draw, and r31 met none of them in full. They are listed under
`Open limitations`_.

Figures against release 1.1
---------------------------

The table sets the figures of r31 against those of r28. The lane's
synthesized netlist is the same as in releases 1.0 and 1.1, and the lane
moved only through its new input budget and its layout. The top's figures
moved with its new synthesis draw, placement, tree and ECO stage. For the
chip, the largest change is in the clocks (see `Clocks`_).

Figures from runs r28 (release 1.1) and r31 (release 1.2). Slack, arrivals,
insertion and skew in ps, power in mW at TT. Placed instances and buffers
are counted in the routed DEFs, with the tap cells but without the fillers,
and the longest chain of hold buffers by the added-cell query. Flat setup in
shift and capture equals that in n at SS and TT in both runs.

================================================== ======================= ======================= =====
Figure                                             r28                     r31                     Moved
================================================== ======================= ======================= =====
lane cells, synthesized                            13,623                  13,623                  no
top's own cells, synthesized                       26,659                  27,598                  yes
placed instances, lane                             16,401                  16,172                  yes
placed instances, top                              58,398                  55,735                  yes
placed instances, engine                           189,606                 185,111                 yes
hold buffers, lane                                 741                     441                     yes
hold buffers, top                                  5,585                   2,388                   yes
hold buffers, engine                               11,513                  5,916                   yes
most hold buffers in series from a top input       11                      7                       yes
repair buffers, lane                               525                     553                     yes
repair buffers, top                                12,842                  11,565                  yes
top setup at SS, w and mux                         +4.8                    +27.6                   yes
top setup at SS, n                                 +255.3                  +250.0                  yes
top setup at SS, shift and capture                 +249.2                  +243.7                  yes
top hold at FF, every mode                         +14.0                   +9.1                    yes
lane setup at SS, w and mux, n, shift and capture  +42.3, +354.2, +411.3   +42.3, +369.1, +414.8   yes
lane hold at FF, w, n and the other modes          +10.0, +8.8, +13.5      +9.9, +9.3, +10.2       yes
flat setup at SS, w and n                          +7.5, +111.5            +24.5, +162.0           yes
flat setup at TT, w and n                          +180.8, +390.4          +200.8, +417.8          yes
flat setup at FF, w, n, shift and capture          +249.8, +530.6, +535.5  +265.5, +547.5, +556.5  yes
flat hold at SS, every mode                        +16.3                   +33.2                   yes
flat hold at TT, w and n, shift and capture        +16.6, +16.6            +18.9, +18.2            yes
flat hold at FF, w, n, shift and capture           +13.1, +13.1, +13.1     +10.1, +10.2, +2.5      yes
mean arrival at the port registers, W, SS, TT, FF  429.7, 318.8, 256.5     472.1, 346.7, 275.7     yes
mean arrival at the port registers, N, SS, TT, FF  452.1, 337.9, 273.5     476.0, 349.7, 277.9     yes
mean arrival at the top's registers, SS, W         415.9                   460.3                   yes
mean arrival in each lane, SS, W                   447.9 to 452.6          454.2 to 463.3          yes
insertion delay at SS, W and N                     480.7, 493.2            482.2, 486.2            yes
insertion delay at FF, W and N                     276.3, 284.3            270.9, 273.6            yes
skew in a lane, SS and FF                          12.4, 8.7               12.8, 8.3               yes
skew across lanes and top, SS and FF               72.8, 42.7              52.7, 25.9              yes
power of the engine, W and N                       168.0, 150.4            167.6, 149.9            yes
power of the top's own cells, W and N              16.9, 11.3              16.9, 11.3              no
power of one lane, W                               11.16                   11.11                   yes
static IR drop, lane, VDD and VSS                  0.25%, 0.24%            0.24%, 0.23%            yes
static IR drop, top, VDD and VSS                   1.05%, 1.41%            1.58%, 1.40%            yes
static IR drop, sum, VDD and VSS                   1.30%, 1.65%            1.82%, 1.63%            yes
scan chains of a lane                              1,800 and 1,799         1,800 and 1,799         no
scan chains of the top                             1,982 and 1,982         1,982 and 1,982         no
================================================== ======================= ======================= =====

Changes in release 1.1
======================

Release 1.1 changes the function of the top in three cases, each with a word
that lies one sample from the word before it. Only the top's RTL changed.
The lane's synthesized netlist is the same file as in release 1.0, and every
figure of the lane in r28 equals that of r24.

Function
--------

The engine now does the following in the three cases:

* A word that moves one sample later, into the vector that a gap of 3 or
  more cycles in ``smp_valid`` holds back, is reported. Release 1.0 gave it
  no report.
* A word that moves one sample earlier, followed by a gap, is reported
  within 24 cycles of its last sample, gap cycles counted. Release 1.0
  reported it ``22 + g`` cycles after it, for a gap of ``g`` cycles.
* The frequency field of a stepped word, one sample from the word before
  it, comes from the turn between the two peaks, within the accuracy that
  the specification gives in section The report. In release 1.0 it came
  from the lag, which is weak for such a word.

The specification describes the rules in sections Gaps in smp_valid and The
report, and lists the cases that stay open under Known limitations (see
`Open limitations`_).

Release 1.0 figures from the step cases played on release 1.0, in W and N,
as the run record of the second attempt at the step cases gives them.
Release 1.1 figures from the bench of r28 on the same cases.

============================= ============================= ======================
Case                          Release 1.0                   Release 1.1
============================= ============================= ======================
word one sample later, into   no report (3 words in each    reported, at most 23
a gap                         mode)                         cycles
word one sample earlier,      25, 26 and 38 cycles after    at most 23 cycles
before a gap                  gaps of 3, 4 and 16
frequency field of a stepped  91 steps off in W, 163 in N,  at most 3 steps off
word                          about half a turn on a
                              stepped end marker
============================= ============================= ======================

In r28 the bench passed all 18 items. In ``step_gap_w`` and ``step_gap_n``
every word that the requirements ask a report for had one, at most 23 cycles
after its last sample, and in ``step_freq_w`` and ``step_freq_n`` every
frequency field lay within 3 steps of the carrier's turn, against the 8
steps that the specification allows. The bench's report latency is 21
cycles, and the largest over its runs 23 cycles with gap cycles counted,
against 22 in r24. The estimate latency is 2,654 cycles, as in r24.

Nothing changed at the pins. The ports, the pins and the outlines of both
levels, the register map and the report's format are as in release 1.0.

The reports of the bench cases of release 1.0 moved in two ways, and only
in their frequency field (the run record of the second attempt at the step
cases):

* The stepped words of ``dr1_w``, ``dr1_n``, ``step_end_w`` and
  ``step_end_n`` now read within 2 steps of the carrier. The lag read up to
  half a turn off in N.
* The first report of ``dr1_w``, ``dr6_w`` and ``gaps_n`` moved by one step.
  Their first aligned block follows the discarded one within six cycles, so
  that report's frequency now comes from the turn in place of the lag (65 to
  64 against the carrier's 65.5 in ``dr6_w``, 105 to 104 against 104.9 in
  ``gaps_n``).

Every other report of those cases is as in release 1.0.

Interface check
---------------

Since release 1.1 the release run checks the pins against release 1.0. The
interface check compares each level's abstract LEF in the hand-off, and the
lane's view that the top is built with, against tables written from the
LEFs of release 1.0. The outline, the obstructions and every pin's
direction, layer and rectangles must be unchanged, and no pin may be added,
so a later build keeps the pins that the neighbours are placed against.

In r31, as in r28, all three LEFs passed. The lane's two LEFs have an
outline of 39.474 x 114.21 um and 319 pins with 331 shapes, and the top's
LEF 450 x 150 um and 357 pins with 519 shapes, each as in release 1.0 (the
pin counts include VDD and VSS). The bad case gives the check copies of the
top's LEF with ``est_ready`` moved by 0.144 um, ``scan_in[3]`` on M6 in
place of M4, ``est_ren`` drawn as a polygon, and a LEF that is missing. The
check failed on each of the four, as it must.

Figures against release 1.0
---------------------------

The lane's figures did not move in release 1.1, because its netlist is the
same file as in release 1.0, and r28 gave exactly the figures of r24 for its
cells, placed instances, slack, IR drop, power, clocks and chains. Of the
top's figures only the IR drop stayed, to within 0.01 mV. The others moved
with the top's new netlist and its ECO stage. The table gives the top's
figures that moved. In r28 the clock ``clk_n`` reached the port registers
22.5 ps later than ``clk_w`` at SS, where in r24 the two arrived within
2.6 ps of each other.

Figures from runs r24 (release 1.0) and r28 (release 1.1). Slack, arrivals
and skew in ps, power in mW at TT.

============================================= ======================= =======================
Figure                                        r24                     r28
============================================= ======================= =======================
top's own cells, synthesized                  27,569                  26,659
placed instances, top                         58,575                  58,398
top setup at SS, w and mux                    +10.1                   +4.8
top setup at SS, n                            +214.8                  +255.3
top hold at FF, every mode                    +13.3                   +14.0
flat setup at SS, w and n                     +14.9, +72.4            +7.5, +111.5
flat hold at SS, TT and FF, every mode        +41.2, +24.7, +13.3     +16.3, +16.6, +13.1
power of the engine, W and N                  168.3, 150.6            168.0, 150.4
insertion delay at SS, W and N                495.6, 495.1            480.7, 493.2
skew across lanes and top, SS and FF          88.6, 39.1              72.8, 42.7
mean arrival at port registers, SS, W and N   433.2, 434.7            429.7, 452.1
scan chains of the top                        1,986 and 1,985         1,982 and 1,982
============================================= ======================= =======================

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r43 (the top's abstract LEF in the hand-off).

============ ====== ===== ====================== ==========================================
Group        Pins   Layer Position (um)          Order
============ ====== ===== ====================== ==========================================
estimate     44     M5    south, x 12.1 to 53.5  ``est_raddr[0:8]``, ``est_ren``, then
port                                             ``est_rdata[b]``, ``est_rdata[16+b]`` for
                                                 ``b = 0..15``, ``est_rvalid``,
                                                 ``est_ready``
report       49     M5    south, x 61.5 to 152.8 ``rpt_data[0:47]``, ``rpt_valid``
samples and  132    M5    south, x 160.9 to      bit-major: for each bit ``b = 0..7``, I then
clocks                    346.9                  Q of samples 0 to 7 (``smp_data[16s+b]``,
                                                 ``smp_data[16s+8+b]``). ``clk_w``,
                                                 ``clk_n``, ``scan_clk`` at x 251.8 to
                                                 254.6, in the middle. ``smp_valid`` last.
APB          90     M4    west, y 10.0 to 99.7   ``pclk``, ``presetn``, ``psel``,
                                                 ``penable``, ``pwrite``, ``paddr``,
                                                 ``pwdata``, ``pstrb``, ``pprot``,
                                                 ``prdata``, ``pready``, ``pslverr``, each
                                                 bus from bit 0, south to north
control      2      M4    west, y 100.7, 101.7   ``acq_rst_n``, ``rate_sel``
test         38     M4    west, y 102.7 to 140.0 ``test_mode``, ``scan_en``,
                                                 ``scan_in[0:17]``, ``scan_out[0:17]``
============ ====== ===== ====================== ==========================================

The figures are the same as in releases 1.0 to 1.3, and the interface check
of r43 found the top's LEF as in release 1.0. The clock pins sit at the
middle of the lane row, where the root of the engine's clock trunk is, so
the chip's clock routes end at one point per clock. The sample pins span the
middle half of the lane row, so the broadcast reaches both ends of the row
equally. The estimate port sits under the memory cluster that serves it.

The lane's 317 pins are all on its south edge, on every second M5 track.
West to east they run ``clk_w``, ``clk_n``, ``scan_clk``, ``rate_sel``,
``test_mode``, ``acq_rst_n``, the data inputs, the ``pk_*`` outputs,
``clk_sel_w``, ``clk_sel_n`` and the scan pins, each bus from its highest
bit down. They face the top's strip and are never connected by the chip.

Port budgets
============

Each port is constrained by an external delay counted from the mean clock
arrival at the engine's registers behind that port, in the clock of the mode.
For an input, the external delay covers the neighbour's clock-to-output and
the wire. For an output, it covers the wire and the neighbour's setup.
Minimum delays are 0, so a neighbour's fastest path must also meet hold
against the engine's register. Every port is timed with a BUFx2_ASAP7_75t_R
driver and a 5 fF load, with the uncertainties of the specification's
targets and 5% OCV.

Budgets from the constraints and the sign-off configuration, as timed in
run r43. Figures are external delays in ps. They are the same as in
releases 1.0 to 1.3.

=============================== ======= ======= ======= ======= ===============
Ports                           Share   w       n       mux     shift, capture
=============================== ======= ======= ======= ======= ===============
``smp_data``, ``smp_valid`` in  45%     450     720     450     4,000
``rpt_data``, ``rpt_valid`` out 50%     500     800     500     4,000
``est_raddr``, ``est_ren`` in   40%     400     640     400     4,000
``est_rdata``, ``est_rvalid``,  50%     500     800     500     4,000
``est_ready`` out
APB in and out, on ``pclk``     40%     4,000   4,000   4,000   4,000 (on
                                                                ``scan_clk``)
``test_mode``, ``scan_en``,     10%     100     160     100     4,000
``scan_in`` in, ``scan_out``
out
=============================== ======= ======= ======= ======= ===============

The share is of the period of the mode's clock (1,000 ps in w and mux,
1,600 ps in n, 10,000 ps for ``pclk`` and ``scan_clk``). The scan ports
carry data only in shift, and in the functional modes they only have to
settle within the cycle.

``presetn``, ``acq_rst_n`` and ``rate_sel`` reach only synchronisers and the
asynchronous pins of reset synchronisers. Inside the engine their wires are
bounded at 1,000 ps from the pin, and at 850 ps to each lane's pins, with
no hold check. The chip has no timing to meet on them, but each must be a
clean level: a glitch on ``rate_sel`` can start a rate switch, and one on a
reset resets its side.

Both levels met every budget in r43, and their slack checks passed. The
tightest margins are in the table. The top's smallest setup margin,
+37.3 ps in w and mux, is on a path from the phase unit into the report
register, from ``u_control.u_phase.z[4]`` to ``u_control.rpt_data[30]``.

Figures from run r43 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +37.3            +9.8            +42.3            +9.9
n         +332.3           +9.8            +369.1           +9.3
mux       +37.3            +9.8            +42.3            +10.2
shift     +326.3           +9.8            +414.8           +10.2
capture   +326.3           +9.8            +414.8           +10.2
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. Flat timing puts
the lanes' own netlists and parasitics in their place and times the whole
engine in every mode and corner. It passed in all twelve sessions.

Figures from run r43 (the flat timing logs,
``build/acq_top/flat/<mode>_<corner>.log``), in ps.

========= ========= ========= ========= ========= ========= =========
Mode      Setup, SS Setup, TT Setup, FF Hold, SS  Hold, TT  Hold, FF
========= ========= ========= ========= ========= ========= =========
w         +37.7     +190.2    +250.0    +34.7     +19.6     +10.3
n         +212.2    +454.3    +522.9    +34.7     +19.6     +9.5
shift     +212.2    +454.3    +585.3    +34.7     +19.6     +7.6
capture   +212.2    +454.3    +585.3    +34.7     +19.6     +7.6
========= ========= ========= ========= ========= ========= =========

The smallest setup margin, in w at SS, is on the sign-off's worst path,
from ``u_control.u_phase.z[4]`` to ``u_control.rpt_data[30]``. The next two
lie in the tracker, from ``u_control.u_tracker.step2_kept`` to
``u_control.u_tracker.step1_comparable`` (+37.8 ps), and in the lag unit of
lane 6 (+38.8 ps). In n, shift and capture at SS it is on the bounded wire
from ``acq_rst_n`` to the request synchroniser of the clock mux in lane 7.
At SS and TT the smallest hold margin is on a scan path inside the tracker,
from ``u_control.u_tracker.product_low_ii[14]`` to
``u_control.u_tracker.product_low_ii[16]``, in every mode. At FF it is on
the APB's ready synchroniser (``u_apb.u_ready_sync``) in w, and at the
sample input ``smp_data[31]`` into its ingress register in n, shift and
capture. That path keeps 9.5 ps in n and 7.6 ps in shift and capture, where
``smp_valid`` and ``smp_data[14]`` follow with 7.9 ps each.

**Two references for the ports.** The top's sign-off and flat timing count a
port from different registers. The sign-off takes a register of the top near
the top's mean clock arrival, which shares most of its clock path with the
port's own register. Flat timing takes a register near the mean arrival of
the whole engine, which is a lane register and shares only the root of the
trunk. In release 1.1 the routed top ran some 34 ps ahead of the lanes, so
flat timing found much less hold at the outputs, and less setup at the
inputs, than the top's sign-off. Since release 1.2 the top's tree is
balanced with the lanes after routing. In r43 at SS the top's mean lies
9.6 to 18.3 ps ahead of the lanes' means (445.5 ps in W against 455.1 to
463.8 ps). At FF the top's registers arrive after the lanes' (a mean of
258.8 ps against 251.4 to 257.7 ps in W, 276.0 ps against 256.1 to
261.9 ps in shift, the clock check), so flat timing finds less hold at an
input that feeds a register of the top. That is where its smallest hold
margins lie in n, shift and capture at FF in r43.

The layout's ECO stage meets both references. While it repairs, it gives
every output 25 ps more hold than the sign-off asks, in every mode, and
every input in w, n and mux (``smp_data``, ``smp_valid``, ``est_raddr``,
``est_ren``, ``test_mode``, ``scan_en`` and ``scan_in``) 25 ps more input
delay. Release 1.1 gave 40 ps for both. Neither margin is in the sign-off
SDC or in the hand-off SDC, which keep the budgets of the table above and
minimum external delays of 0.

Before it repairs, the ECO stage balances the clock again on the extracted
wires and takes out the hold buffers that hold no longer needs. A buffer
goes while the worst hold slack through it, over every mode and corner,
stays above 35 ps. Each pass takes at most one buffer from each chain of
hold buffers, so that the removals do not add up on one path, and the slacks
are read again between passes. In r43 six passes removed 1,308 of the
2,931 hold buffers that global route had left (985 in the first), the
repair inserted 503, and the stage routed 7,961 nets again in a single
round. The flow's own timing after the ECO gave +29.7 ps of setup in w at
SS and +10.0 ps of hold at FF.

**Hold at the outputs.** For the chip, the outputs change later after the
clock edge than their bare budget needs. In the top's sign-off their
smallest hold margin is 52.8 ps at FF and 115.3 ps at SS, both in n on
``rpt_data[36]``, against 9.8 ps on the top's inner paths. Setup is still
met against the budgets above, because the sign-off times the buffered
outputs (their smallest setup margin is 127.5 ps in w and 127.3 ps in mux at
SS, both on ``rpt_valid``), and the hand-off Liberty views carry the extra
delay in their clock-to-output arcs.

**Setup at the inputs.** For the chip, the inputs into the top's registers
keep their setup in flat timing as well as in the top's sign-off. In r43
every input into a register on ``clk_w`` has more than 38.8 ps of setup in
flat timing in w at SS, where the three worst paths of ``clk_w`` lie inside
the control and lane 6. In release 1.1 the first sign-off run (r26) missed
setup there by 6.5 ps on ``smp_data[71]``, before the ECO stage took its
input margin (r27). The inputs' budgets and minimum delays are
those of release 1.0.

Clocks
======

``clk_w`` (1.0 GHz), ``clk_n`` (625 MHz) and ``scan_clk`` (100 MHz) enter
at the south pins and run in one balanced trunk to the nine clock muxes, one
in each lane and one in the top. Each mux drives the tree of its partition.
``pclk`` (100 MHz) enters at the west edge and clocks the APB side through
its own test mux. ``clk_w`` and ``clk_n`` must both run in the functional
modes, because each mux keeps flops on both, and the handover in a rate
switch or a reset needs both clocks. The clocks and modes are listed in
the specification, section Clocks and resets, and the top's own tree in
section The top's tree.

The table gives the insertion delay from the clock pin to the registers and
the skew, for W and N apart, with ``scan_clk`` in shift for information. The
clock check gives every row per mode. Since release 1.2 it lists the
memories' clock pins as a group of their own beside the top's registers,
and both count in the insertion and in the skew across lanes and top.
The sign-off run reports the latest arrival and the skew once for all
modes (503.1 ps and 41.6 ps among the top's registers), so its per-mode
rows come from its mean arrivals at the port registers.

Figures from run r43. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the top's
sign-off report, clocks check. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
insertion, pin to the latest register, SS (c)      470.8            489.5            476.1
insertion, pin to the latest register, FF (c)      265.5            279.4            282.8
mean arrival in each lane, SS (c)                  455.1 to 463.8   465.2 to 473.9   458.7 to 467.6
arrival at the top's registers, SS (c)             435.8 to 464.6,  460.7 to 489.5,  447.4 to 476.1,
                                                   mean 445.5       mean 470.3       mean 457.2
arrival at the memories' clock pins, SS (c)        417.3 to 441.6,  442.1 to 466.5,  428.8 to 453.1,
                                                   mean 426.8       mean 451.7       mean 438.4
skew in a lane, SS and FF (c)                      12.8, 8.3        12.8, 8.3        12.8, 8.3
skew across lanes and top, SS and FF (c)           53.5, 22.8       47.3, 26.1       47.3, 31.1
mean arrival at the port registers, SS (s)         463.2            487.7            472.2
mean arrival at the port registers, TT (s)         343.8            361.6            357.2
mean arrival at the port registers, FF (s)         276.5            289.9            291.3
spread of the port registers, SS (s)               8.5              8.5              8.4
worst clock slew, TT (s)                           29.0             29.0             29.0
================================================== ================ ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top. Every row of W and N is inside them, and the clock
check judges only those two modes. ``scan_clk`` is given for information.
In W at SS the top's registers span 435.8 to 464.6 ps and those of the
lanes 449.3 to 470.8 ps. The top's mean lies 9.6 to 18.3 ps ahead of the
lanes' means, against 7.3 to 16.0 ps in r37. After routing, the ECO stage
found the top's branch of ``clk_w`` 6.9 ps ahead of the lanes and left it as
it was, and padded the branch of ``clk_n``, which was 11.8 ps ahead, by
16.0 ps (the top's layout log). The memories are clocked ahead of the
registers on purpose, for the 50 ps of hold that their timing view asks
(see `Memories`_). In W at SS they lead the top's registers by 18.7 ps on
the mean, against 24.2 ps in r37. They set the low end of the skew across
lanes and top, which fell from 86.1 ps in r37 to 53.5 ps at SS and from
32.4 ps to 22.8 ps at FF.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 463.2 ps in W and 487.7 ps in N at SS (the TT and FF rows
above give the other corners). A chip tree that balances both clocks to one
value spends their difference out of the port budgets, 24.5 ps at SS,
17.7 ps at TT and 13.4 ps at FF, against 16.9, 12.6 and 9.7 ps in release
1.3. In release 1.3 (r37) the port registers were reached at 464.3 ps in W
and 481.2 ps in N at SS. A chip tree balanced to those arrivals is off by
1.1 ps in W and by 6.5 ps in N at SS, and spends that out of the port
budgets as well. The hand-off Liberty views carry the engine's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
for each mode and corner, so a chip-level clock tree can read it from them.

``pclk`` arrives at the APB port registers at a mean of 152.5 ps at SS,
with a spread of 1.0 ps (the top's sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r43 (the lane's sign-off report), the same as in r37 and
r31. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
mean arrival at the port registers, SS             296.1            294.8            269.1
mean arrival at the port registers, FF             160.9            160.1            146.1
spread of the port registers, SS                   6.5              6.5              6.6
skew among all registers, all modes together       40.6             40.6             40.6
latest arrival, SS, all modes together             329.0            329.0            329.0
================================================== ================ ================ ================

Resets
======

``acq_rst_n`` resets the acquisition side and ``presetn`` the APB side. Both
are asserted asynchronously and released through a synchroniser on the
clock they reset: one on ``clk_acq`` in each lane and in the top, and one on
``pclk`` for the APB side. What each reset does, and what the ports do
around it, is in the interface specification, section Resets in
mid-traffic, and in the specification, section Resets.

At power-up the chip asserts both resets together, with ``clk_w``, ``clk_n``
and ``pclk`` running, and releases them in either order:

#. Hold ``acq_rst_n`` low for at least 16 cycles of ``clk_w`` while both
   ``clk_w`` and ``clk_n`` run. A reset that meets the engine in N goes
   through the mux handover to W, which needs both clocks.
#. Hold ``presetn`` low for at least 2 cycles of ``pclk``.
#. Release. After ``acq_rst_n`` rises the engine clears its lanes for 4
   cycles and starts in SEARCH in W. If ``rate_sel`` is 1, it switches to N
   at once. The APB side sends CTRL and THRESHOLD to the acquisition side
   again after either release.
#. Load the twiddle and reference tables over APB before the first
   estimate is needed.

The reset simulations of r43 saw ``rpt_valid``, ``est_rvalid``,
``est_ready`` and ``scan_out`` known 16 ns after ``acq_rst_n`` fell, and
``pready`` and ``pslverr`` known 20 ns after ``presetn`` fell, in both modes,
on the RTL and on the netlist. In the mode-switch simulation a reset in N
came back in N, and the engine restarted 13.7 to 14.5 cycles of ``clk_n``
after the release.

Rate switch
===========

The chip selects the mode with the level of ``rate_sel`` (0 for W, 1 for N).
A change under traffic is specified at the ports in the interface
specification, sections Estimate port across a rate switch and Rate switch
as seen by the neighbours. For the chip this means:

* ``clk_w`` and ``clk_n`` both keep running through the switch.
* The deserializer may keep sending vectors. Those sent from the switch
  until the restart are not used.
* The equalizer keeps the old clock until it has seen ``est_rvalid`` low
  again, and only then moves to the new one.
* ``rate_sel`` must not change again until the engine has restarted in the
  new mode, which takes at most 64 cycles of the new clock.

The mode-switch simulation of r43 switched W to N, back to W and to N
again under traffic. It found no ``clk_acq`` phase under 500 ps at any of
the nine muxes, 6 to 7 old-clock edges after ``rate_sel`` moved, and a
restart 13.9 to 14.1 cycles after the switch from W to N and 19.3 cycles
after the switch from N to W. The simulation runs the netlist without
delays.

Scan
====

Scan is full, with 18 chains on the top's pins. Lane ``p`` has chains ``2p``
and ``2p+1``, and the top has chains 16 and 17. Every flop is a scan cell
except the synchronisers and the flops of the clock muxes (15 in a lane and
61 in the top). Each stage of a chain inverts, because the scan cell has
only an inverted output.

Figures from run r43 (the scan stitching of each level).

=============== ================= ======================== ====================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ====================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16 (top)        1,994             16                       2,000 flops a chain
17 (top)        1,993             17                       2,000 flops a chain
=============== ================= ======================== ====================

Every chain is within its limit, and the floorplan check passed. The lanes'
chains are as in r37. The top has 3,987 scan flops, against 3,989 in
release 1.3 (r37), and its longest chain leaves 6 flops to the limit.

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r43 shifted a pattern through every chain of
the placed netlists and of the routed netlists in the hand-off, and saw it
come out after exactly the chain's length (1,800 or 1,799 shifts in the
lanes, 1,994 and 1,993 in the chains of the top). It held ``acq_rst_n`` and
``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``, ``clk_n`` and ``pclk``
at 0. Its bad cases, a lane netlist with two chains crossed and one with a
flop's shift enable tied low, gave wrong bits as they should, on the placed
and on the routed lane alike.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r43 (the hand-off LEFs). The strap pitches are those of
the flow's grid scripts.

============ =============== ================= =========================================
Level        Routing layers  Signal pins       Supply pins and grid
============ =============== ================= =========================================
``acq_top``  M2 to M7,       M5 south,         82 shapes each of VDD and VSS on M7. M1
             obstructed M1   M4 west           and M2 rails, M5, M6 and M7 straps every
             to M7                             5.4 um over the whole die
``acq_lane`` M2 to M5,       M5 south          7 shapes each of VDD and VSS on M5. M1
             obstructed M1                     and M2 rails, M5 straps every 5.4 um
             to M5
============ =============== ================= =========================================

The top's M5 straps stand every 5.4 um since r19, against 10.8 um in r18
(see `IR drop`_).

The chip connects its grid to the engine's M7 straps and can route over the
engine on M8 and M9 only.

IR drop
-------

The 3% static IR-drop limit of each rail is split between the levels,
because a lane's cell sees the drop in the top's grid at the lane's M5 pins
plus the drop inside the lane. The lane gets 1% and the top 2%. Both checks
take ideal supplies at the level's own pins, so the drop in the chip's grid
up to the engine's M7 pins is in neither figure. The top's check takes the
current of the whole engine in W (167.2 mW), each lane at the power
of its own run and the memories at their estimate.

Figures from run r43 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.24%,       ``input1007``, near the lane's south      1%       pass
                    1.69 mV      pins (10.665, 1.89)
lane         VSS    0.23%,       ``clkbuf_3_1__f_u_clk_mux_clk_acq``, a    1%       pass
                    1.58 mV      buffer of the lane's tree (26.568, 56.16)
top          VDD    1.27%,       ``clkbuf_4_0__f_u_clk_mux_clk_acq``, a    2%       pass
                    8.87 mV      buffer of the top's tree (48.978, 79.11)
top          VSS    1.40%,       ``u_lane2``, at lane 2 (181.644, 83.018)  2%       pass
                    9.83 mV
sum          VDD    1.51%                                                  3%       pass
sum          VSS    1.63%                                                  3%       pass
============ ====== ============ ========================================= ======== ========

Every rail is inside its share at both levels, and the sums leave 1.49% of
VDD and 1.37% of VSS to the 3% limit. The sum adds the two worst points of a
rail, which need not lie at one place, so it is an upper bound. The top's
worst VDD point is a buffer of its tree beside the memories. In r37 the
top's VDD drop was 1.05%, at the twiddle memory (46.195, 137.04), in r31
1.58%, at a cell beside the memories (49.707, 92.61), and in r28 the top's
drop was 1.05% on VDD and 1.41% on VSS. In r18 the top's VDD drop was 2.31%
with M5 straps every 10.8 um, and the top did not sign off on it. The top's
figures rest on the memories' current, which is an estimate (see
`Memories`_).

Power
=====

Power comes from the sustained workload of the sign-off bench, in which
every preamble word is reported and estimates are made and read after the
tables are loaded. It is computed at TT with the activity of a simulation
without cell delays, so glitch power is left out.

Figures from run r43, in mW. W is from the top's sign-off report and N
from its separate power run in mode N. The memories' figures are estimates
(see `Memories`_). Each line is rounded on its own, so the parts can miss
the total by 0.1 mW.

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   167.2            149.7
eight lanes, at 11.11 each (the lane's run)     88.9             88.9
memories (estimate)                             61.9             49.7
top's own cells                                 16.4             11.1
top's own cells, clock tree                     2.7              1.9
top's own cells, registers                      5.0              3.3
top's own cells, logic                          8.8              6.0
one lane alone, total                           11.11            not measured in r43
one lane alone, clock tree                      1.82             not measured in r43
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure,
150.7 mW in W and 138.6 mW in N, and each lane counts with the
11.11 mW of its own run. The memories' line is that figure less the
lanes. The lane's own run uses the workload in W, so the lanes' line in N
repeats their power in W and is not a measurement in N. The workload's
energy was 1,998 nJ in 11,955 ns in W and 2,432 nJ in 16,242 ns in N. In
r37 the engine took 166.9 mW in W and 149.5 mW in N. Power at SS and FF was
not measured in r43.

Memories
========

The eight memories are ASAP7 fake macros from the platform, placed in the
west of the top. They have a typical-only Liberty view and no layout. Their
LEF gives the outline and pins, and the top's GDS holds them as empty cells.
Their behavioural models are our own and stand beside the testbench.

=================== ======== ================================ =========================
Macro               Count    Instances                        Power in the plan
=================== ======== ================================ =========================
fakeregfile_64x64   4        ``u_data0`` to ``u_data3``       3 mW each
fakeram_256x64      3        ``u_ref``, ``u_est0``,           5 mW each
                             ``u_est1``
fakeram7_64x28      1        ``u_twiddle``                    1.5 mW
=================== ======== ================================ =========================

Since release 1.2 the memories are clocked ahead of the top's registers on
purpose. Their timing view asks 50 ps of hold at every corner, and clocked
30 to 65 ps after the registers, as in release 1.1, their ports and their
wrappers' registers took 1,985 hold buffers (r29). The tree stage now moves
each memory's clock buffer up the register tree until the memory's clock
pin is within 12 ps of a target 10 ps ahead of the registers' mean at SS in
W. In r43 the tree stage aimed at 441.6 ps and placed all eight within
that window, from 433.2 ps (``u_est0``) to 452.9 ps (``u_data1``), where
in r37 it placed four. After routing, the clock check gives the memories
417.3 to 441.6 ps, mean 426.8 ps, against the top's registers' mean of
445.5 ps at SS in W, so on the mean they lead by 18.7 ps, more than the
10 ps aimed at. In r43, 169 hold buffers stand at the memories' ports and
85 inside their wrappers (the added-cell query), against 454 and 207 in
r37.

Every figure that rests on the memories is an estimate:

* The timing of every path into or out of a memory, at every corner, since
  the SS and FF figures use the typical view. In its place the constraints
  derate the memories' cells by 10% (early 0.90, late 1.10), against 5% for
  every other cell, and the hand-off SDC keeps that derate.
* Power, since the memories count with what their Liberty view and the
  power figures of the sign-off configuration state.
* The top's IR drop, which takes the memories' current.
* DRC and LVS, which cannot look inside the memories' empty cells.

The sign-off adds the plan's power of each memory (the last column, 28.5 mW
in all, set in the sign-off configuration) to what the memory's Liberty view
gives for the workload, so the memories' line of `Power`_ holds both. The
per-instance lists of the two power runs
(``build/signoff/acq_top/power/instances.tsv`` and
``build/signoff/acq_top_power_n/power/instances.tsv``) split the Liberty
part by macro.

Figures from run r43 (the per-instance power lists), in mW at TT. They
are the same as in r37 and r31.

=================== ================== ================== ========================
Macro               Liberty, W, each   Liberty, N, each   All copies, W and N
=================== ================== ================== ========================
fakeregfile_64x64   5.5                3.5                22.1, 14.0
fakeram_256x64      2.8                1.8                8.5, 5.4
fakeram7_64x28      2.8                1.8                2.8, 1.8
sum                                                       33.4, 21.2
=================== ================== ================== ========================

With the plan's 28.5 mW the memories count 61.9 mW in W and 49.7 mW in N.
Neither part is a measurement of the real macros. The empty cells must be
replaced by the real macros' layout, and the engine timed again with their
views.

Hand-off views
==============

``make handoff`` writes ``build/handoff/acq_lane`` and
``build/handoff/acq_top``. The views below were written by the build of
r43, from the lane and the top of that run. Each Liberty view is written in
a session of its own for one mode and corner, and the SDC and Liberty views
are written without the ports' driving cell, which would otherwise count
into every arc.

============================ =================================================
View                         Files, for ``acq_lane`` and ``acq_top`` alike
============================ =================================================
GDS                          ``<level>.gds``. The top's holds the lane's
                             layout and the memories as empty cells
abstract LEF                 ``<level>.lef``, class BLOCK, with obstructions
                             on every routing layer of the level
netlist                      ``<level>.v``, with scan. The top's holds the
                             lanes and memories as instances
SPEF                         ``<level>.spef``, the level's own nets
Liberty                      ``<level>_<mode>_<corner>.lib``, modes w, n and
                             shift, corners SS, TT and FF (9 files)
SDC                          ``<level>_<mode>.sdc``, modes w, n and shift
============================ =================================================

The modes capture and mux are signed off but have no hand-off views. The
logs of each view's session are kept beside it. Every view of the top is
new in r43, because the top's RTL changed. Its SDCs of W and N carry the
two-cycle paths from the tracker's turn products to its turn reference (see
`Changes in release 1.3`_) and those into the flip's decision (see
`Changes in release 1.4`_), and otherwise give the same delays as in
release 1.3, counted from clock pins of the new netlist. The lane's RTL and
constraints are those of release 1.2, and its SDC gives its data inputs the
minimum input delay of 20 ps.

The hand-off check of r43 passed for both levels, and its bad case, a
broken copy of the top's views, failed as it should. Every view loaded, the
SPEF left no connected net without wires, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF.

Figures from run r43 (the hand-off check's log). Release 1.3 (r37) had
16,172 and 56,295 netlist instances and 17,271 and 49,489 SPEF nets.

============ ================ ============ ================ ==========
Level        Outline (um)     Signal pins  Netlist          SPEF nets
                                           instances
============ ================ ============ ================ ==========
``acq_lane`` 39.474 x 114.21  317          16,172           17,271
``acq_top``  450.0 x 150.0    355          57,538           50,572
============ ================ ============ ================ ==========

The check also times the top's W and N views as one cell in a small wrapper.
The slack there is taken at the port clock, without the engine's insertion
delay, so it is only reported and is not a margin for the chip.

The interface check then compares the LEFs with those of release 1.0 (see
`Interface check`_). In r43 all three LEFs passed, and the check failed on
each of the four broken copies of its bad case.

Open limitations
================

The specification, section Known limitations, lists the function cases that
stay open in release 1.4:

* A word after two or more missed words, at the tracked position or moved,
  has no measured frequency and is tracked without a report. After one
  missed word its frequency is half the turn from the last hit.
* A window widened after a missed word can leave a tail of two vectors. A
  second gap between those two vectors is waited out, so a word in the
  tail's first vector is then reported late by that gap's length.
* In W, the word after the detecting word is tracked without a report when
  it follows the detecting result by fewer than six cycles and is one sample
  off it. It reaches the pins before the detection is decided, so the
  requirement does not reach it.
* While the blocks are still one word long, a word that moved one sample can
  break the detection run. With the reference model of release 1.4, first
  words that move by a sample a word, in one direction or back and forth,
  were detected on the seventh word at the latest in W and on the sixth in N
  (run r39). Where every word moved one sample earlier from the first, every
  word after the detection was still reported within 23 cycles (run record
  r33).

The late and lost reports that release 1.2 left open, after a gap next to a
word that moved by a sample (ER-1 to ER-7 of the design review among them),
are closed by the block rule of release 1.3, and the six faults of release
1.3 by release 1.4 (see `Changes in release 1.4`_). The design review gives
ER-1 to ER-7 a requirement case each in the testbench, release 1.4 adds one
for each fault that it mends, and the bench of r43 passed. No report of the
random run's long draw in r43 came later than 23 cycles.

Release 1.2 set targets for the cells that the layout adds and for W's
margin, and r43 misses them as r37 did:

========================================== ============== ======== ========
Figure                                     Target         r43      r37
========================================== ============== ======== ========
hold buffers in the top                    at most 2,000  2,126    2,534
hold buffers in the engine                 at most 5,000  5,654    6,062
hold buffers in series from an input port  at most 3      7        7
repair buffers in the top                  at most 9,000  11,628   11,988
========================================== ============== ======== ========

* **Hold buffers in the top.** Most of the 2,126 stand on the scan chains
  (607), the sample inputs (581), APB (251 at its ports and 276 inside
  ``u_apb``) and the memories' ports (169). Their budgets count from the
  mean arrival at the top's registers, and they pay the derate of the part
  of the tree that they do not share.
* **Hold buffers in the engine.** The engine's 5,654 are the 8 x 441 of the
  lanes and the top's 2,126. Of each lane's 441, 426 stand on the inputs of
  its scan chains (the added-cell query of r31, on the same lane).
* **Hold buffers in series.** Up to 7 hold buffers stand in series behind a
  sample input, up to 6 behind the estimate port and up to 5 behind APB.
  None stands on the broadcast into a lane's pin. The inputs' hold counts
  from the mean arrival at the top's registers with a minimum input delay of
  0, and the ingress registers are not clocked ahead.
* **Repair buffers in the top.** Of the 11,628, 8,039 are setup buffers.
  Of these, 2,729 stand in the tracker and the estimator's per-bin pass, and
  1,299 on the lane outputs into arbitration and control. In r30 the wires
  were estimated at M4, M5 and M6 (at best 10,256 repair buffers after
  placement, at M6), the top was placed at density 0.75 (10,696), and
  repair was given a higher price of area for each step of period, which
  gained nothing.
* **W and the synthesis draw.** On release 1.4 W after placement is met at
  each of the top's synthesis draws 0 to 3, by +65.8, +30.0, +22.3 and
  +36.5 ps (run record r45), where release 1.3 missed it at draws 1 to 3 by
  up to 60.5 ps (run record r36). Only draw 0 went through routing and
  sign-off.

For the chip, these are also open:

* Power at SS and FF has not been measured.
* Every timing, power and IR figure that rests on the memories is an
  estimate, and the memories' power holds both their Liberty figure and the
  plan's (see `Memories`_). Paths into and out of the memories are timed
  with the typical view and a 10% derate.
* Hold at FF has the smallest margins (see `Port budgets`_), with 5% OCV
  and 10 ps of hold uncertainty. Any variation that the chip adds at the
  engine's clock pins beyond that is not covered. In flat timing the
  smallest, 7.6 ps in shift and capture at FF, is at a sample input.
* One set of RC rules serves the slow and the fast corner (the sign-off's
  corners check), so the wires have the same parasitics at SS and FF.
* The lane's own skew is reported once for all modes.
* No run has generated scan test patterns. The release run shifts the
  chains of the placed and of the routed netlists in simulation, and the
  sign-off times them in shift and capture. The equivalence check of the
  routed netlists holds ``scan_en`` and ``test_mode`` at 0, so the routed
  chains are not compared with the RTL. In r43 the top's comparison with
  the RTL left the next states of 500 of its 4,055 registers, the tracker's
  capture arm and field start among them, to 64 random runs of 20,000
  cycles, which found no difference.
* The mode-switch simulation runs the netlist without delays.
