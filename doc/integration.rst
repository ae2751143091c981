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
from run r53, the release run of release 1.7, which built both levels at
commit 6910bd7 in a fresh clone beside the working checkout and ran the
whole sign-off and the project's own checks, unless a caption or the text
names another run. A figure that r53 did not measure keeps the run that
made it, such as the lane's hold buffers by place (r31). Release 1.6 was
signed off by run r51 at commit 0b8850d, release 1.5 by run r48 at commit
8571362, release 1.4 by run r43 at commit a6fb192, release 1.3 by run r37
at commit c5a17c9, release 1.2 by run r31 at commit d933103, release 1.1 by
run r28 at commit 95331e7, and release 1.0 by run r24 at commit 0df47a1.

In r53 both levels signed off, ``acq_lane`` with 27 checks passed and
``acq_top`` with 29, and no check failed (SIGNOFF PASS at both levels). The
clone stood beside the locked files, so the lock check passed at both
levels too. The project's own checks passed as well: flat timing in all
twelve sessions, the clock check, the cell mix of each level, the floorplan
check, the hand-off views with their read-back check and its bad case, the
interface check of both levels with its bad case, the reset, mode-switch,
scan shift and tracker simulations and the memory enable check, each with
its bad cases, the tracker's turn check with its bad case, the random run's
long draw, and the top's power in N.

Changes in release 1.7
======================

Release 1.7 mends a function fault of release 1.6 in the top's tracker and
control. The ports, their order and positions, the outlines and the register
map are unchanged, and the lane's RTL is still that of release 1.0. The
top's RTL changed, so every view of the top is new, and the chip must take
every view of the top from the hand-off of the release run r53.

For the modem:

* **A detection run that ends on a short block keeps a measurement.** The
  first block window can leave the next block two vectors long, so that its
  result comes two cycles after the one before and restarts both CORDICs
  before that one's angles have finished. At the end of a detection run this
  cut every measurement of the run in release 1.6, and an end marker after
  missed words, before any report, was then tracked as a ``Ga`` word and
  its frame got no estimate. Now a run's second or third word arms a
  rephase for its six cycles in the CORDIC, and the first result that
  starts the units in that time has the frequency unit take the armed word's
  phase again in place of its own lag. That result takes its turn from the
  armed word, or measures the armed word's own turn, so the run keeps a
  measurement (specification, The report). In r53 the bench cases
  ``short_block_n`` and ``short_block_w`` had all 14 fields estimated and
  every required word reported, where release 1.6 estimated none of the 10
  fields in N and 2 of 4 in W and lost 2 required words. Over the model
  sweep ``short-block`` (43,008 frames) release 1.6 lost 1,482 detected
  fields and the mended model 6, which stay open (see `Open
  limitations`_, run record r52).
* **The word after the detecting word is reported more often in W.** A hit
  fewer than six cycles after a detecting word that is one sample off it had
  no measured frequency in release 1.6 and was tracked without a report. After
  a rephase it takes its turn from the detecting word, so of 1,536 W frames
  of the model sweep ``next-word`` 8 leave that word without a report,
  against 442. Every report of the rephase is a turn between two peaks a
  word apart, as a stepped word's is, and the model's accuracy sweep kept
  every report within 8 steps over the same carrier ranges as before (run
  record r52). A hit right after a detecting word that is not within a
  factor of 8 of it in metric now goes without a report.

For the chip, nothing changes at the pins, and the constraints did not
change. ``rpt_data``'s timing, magnitude and end flag now come straight from
the tracker's registers, which hold from one hit to the next, and only the
angles from the report register, so those bits of ``rpt_data`` change a
cycle earlier between reports. ``rpt_data`` is defined only with
``rpt_valid`` (interface specification, Report), where nothing changed.

Figures against release 1.6
---------------------------

The table sets the figures of r53 against those of r51. The lane's RTL,
constraints and layout settings did not change, and every figure of the
lane in r53 equals that of r51. Synthesis gives the top 452 more cells and
22 fewer flops than in r51: the rephase added 2 flops and a 16-bit choice at
the frequency unit's input, and the report register lost 24 flops. The top's
placement, tree, buffers and timing are all new.

W's margin at SS fell from +40.6 to +27.6 ps in the top's sign-off and from
+38.6 to +30.6 ps in flat timing. The worst W path in the sign-off now runs
into the phase unit's first rotation, from the arbiter's ``Ca``
(``u_control.u_arbiter.winner_ca_q[5]`` to ``u_control.u_phase.y[18]``),
which the mend did not change, and in flat timing it lies inside the block
scheduler as before (see `Port budgets`_). N, shift and capture gained 29 to
50 ps at SS. Their worst path in the top's sign-off is the bounded wire of
the asynchronous ``acq_rst_n`` to lane 7, with +283.7 ps, and in flat timing
the request synchroniser of lane 7's clock mux, with +158.8 ps.

In the clocks, the top's registers now span 437.1 to 466.7 ps in W at SS,
and the insertion fell from 473.5 to 468.4 ps in W and rose from 474.5 to
476.2 ps in N. The memories' clock pins lie at 377.5 to 453.7 ps, against
417.0 to 461.7 ps in r51. The earliest is the read clock of ``u_data3``,
whose clock buffer climbed the top's tree up to its root, beside the clock
mux between lanes 0 and 1, and reaches the macro over some 140 um of wire.
The tree stage placed it at 448.9 ps on its placement estimate, and after
routing it reads 71 ps earlier at SS (at FF the memories lie within
19.3 ps of each other). It sets the low end of the skew across lanes, top
and memories, which rose from 56.5 to 91.0 ps in W at SS, against the
limit of 100. The memory ports took 398 hold buffers, against 230.

The top has 451 more hold buffers and 1,039 fewer repair buffers than in
r51. The ECO stage removed 2,123 of 4,159 hold buffers in eight passes and
inserted 666, against 1,120 of 2,735 removed in r51. Up to 9 hold buffers
stand in series behind a sample input, as in r51. The top's scan chains
hold 1,989 and 1,988 flops. The top's worst VDD drop fell from 1.84% to
1.12%, now at a clock buffer of ``u_data2`` (see `IR drop`_).

The random run's long draw (seeds 7001 to 7128, 128 runs of 16 frames in W
and N) placed 28,757 words, of which 21,599 needed a report. The engine
reported 22,607 words (22,434 in r51), with no required word lost and none
reported late, and its longest report latency was 23 cycles. The random run
fades no word, so it never forms a tail of two vectors or an end marker
after missed words (run record r46).

Figures from runs r51 (release 1.6) and r53 (release 1.7). Slack, arrivals,
insertion and skew in ps, power in mW at TT. Placed instances and buffers
are counted in the routed DEFs, with the tap cells but without the fillers,
and the longest chain of hold buffers by the added-cell query on the routed
top. Flat setup in shift and capture equals that in n at SS and TT in both
runs.

================================================== ======================= ======================= =====
Figure                                             r51                     r53                     Moved
================================================== ======================= ======================= =====
lane cells, synthesized                            13,623                  13,623                  no
top's own cells, synthesized                       29,822                  30,274                  yes
top's own flops, synthesized                       4,065                   4,043                   yes
placed instances, lane                             16,172                  16,172                  no
placed instances, top                              58,206                  58,570                  yes
placed instances, engine                           187,582                 187,946                 yes
hold buffers, lane                                 441                     441                     no
hold buffers, top                                  2,251                   2,702                   yes
hold buffers, engine                               5,779                   6,230                   yes
most hold buffers in series from a top input       9                       9                       no
repair buffers, lane                               553                     553                     no
repair buffers, top                                12,701                  11,662                  yes
top setup at SS, w and mux                         +40.6                   +27.6                   yes
top setup at SS, n                                 +254.7                  +283.7                  yes
top setup at SS, shift and capture                 +248.5                  +298.4                  yes
top hold at FF, every mode                         +9.5                    +10.2                   yes
lane setup at SS, w and mux, n, shift and capture  +42.3, +369.1, +414.8   +42.3, +369.1, +414.8   no
lane hold at FF, w, n and the other modes          +9.9, +9.3, +10.2       +9.9, +9.3, +10.2       no
flat setup at SS, w and n                          +38.6, +119.5           +30.6, +158.8           yes
flat setup at TT, w and n                          +221.2, +405.4          +213.0, +427.6          yes
flat setup at FF, w, n, shift and capture          +279.8, +563.8, +565.6  +266.4, +546.8, +578.1  yes
flat hold at SS, every mode                        +33.8                   +31.9                   yes
flat hold at TT, w and n, shift and capture        +18.8, +18.8            +17.5, +17.5            yes
flat hold at FF, w, n, shift and capture           +10.0, +10.0, +10.0     +10.3, +10.3, +10.3     yes
mean arrival at the port registers, W, SS, TT, FF  486.4, 361.3, 289.7     474.9, 354.5, 286.5     yes
mean arrival at the port registers, N, SS, TT, FF  480.1, 354.6, 282.9     476.6, 353.5, 283.8     yes
mean arrival at the top's registers, SS, W         460.0                   451.6                   yes
mean arrival in each lane, SS, W                   456.5 to 463.3          456.5 to 461.5          yes
insertion delay at SS, W and N                     473.5, 474.5            468.4, 476.2            yes
insertion delay at FF, W and N                     271.6, 271.2            272.0, 276.1            yes
skew in a lane, SS and FF                          12.8, 8.3               12.8, 8.3               no
skew across lanes and top, SS and FF               56.5, 25.0              91.0, 25.6              yes
memories' clock pins, SS, W                        417.0 to 461.7          377.5 to 453.7          yes
power of the engine, W and N                       167.1, 149.7            167.0, 149.6            yes
power of the top's own cells, W and N              16.4, 11.1              16.3, 11.0              yes
power of one lane, W                               11.11                   11.11                   no
static IR drop, lane, VDD and VSS                  0.24%, 0.23%            0.24%, 0.23%            no
static IR drop, top, VDD and VSS                   1.84%, 1.40%            1.12%, 1.40%            yes
static IR drop, sum, VDD and VSS                   2.08%, 1.63%            1.36%, 1.63%            yes
scan chains of a lane                              1,800 and 1,799         1,800 and 1,799         no
scan chains of the top                             2,000 and 1,999         1,989 and 1,988         yes
================================================== ======================= ======================= =====

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r53 (the top's abstract LEF in the hand-off).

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

The interface check of r53 found the top's LEF as in release 1.0 (see
`Interface check`_). The clock pins sit at the middle of the lane row, where
the root of the engine's clock trunk is, so the chip's clock routes end at
one point per clock. The sample pins span the middle half of the lane row,
so the broadcast reaches both ends of the row equally. The estimate port
sits under the memory cluster that serves it.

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
run r53. Figures are external delays in ps. They have not changed since
release 1.0.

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
no hold check. In r53 ``acq_rst_n`` reaches the pin of lane 7, the farthest
lane, 745.1 ps after the engine's pin (the top's sign-off, mode n at SS),
and the request synchroniser of that lane's clock mux after 821.8 ps (flat
timing). ``rate_sel`` reaches the pin of lane 7 after 695.7 ps. The chip
has no timing to meet on them, but each must be a clean level. A glitch on
``rate_sel`` can start a rate switch, and one on a reset resets its side.

Both levels met every budget in r53, and their slack checks passed. The
tightest margins are in the table. The top's smallest setup margin,
+27.6 ps in w and mux, is on a path from the arbiter's winning ``Ca`` into
the start of the phase CORDIC, from ``u_control.u_arbiter.winner_ca_q[5]``
to ``u_control.u_phase.y[18]``. In n,
shift and capture it is on the bounded wire from ``acq_rst_n`` to lane 7
(``u_lane7/acq_rst_n``). The sign-off times that wire against the lane view's
setup arc at the pin, which gives it 178.8 ps of credit, so of the
+283.7 ps in n the wire itself keeps 104.9 ps to its bound of 850 ps. The
top's smallest hold margin, +10.2 ps at FF in every mode, is inside the
control's synchroniser of lane 2's ``clk_w`` select
(``u_control.gen_select_sync[2].u_sync_w``).

Figures from run r53 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +27.6            +10.2           +42.3            +9.9
n         +283.7           +10.2           +369.1           +9.3
mux       +27.6            +10.2           +42.3            +10.2
shift     +298.4           +10.2           +414.8           +10.2
capture   +298.4           +10.2           +414.8           +10.2
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. Flat timing puts
the lanes' own netlists and parasitics in their place and times the whole
engine in every mode and corner. It passed in all twelve sessions.

Figures from run r53 (the flat timing logs,
``build/acq_top/flat/<mode>_<corner>.log``), in ps.

========= ========= ========= ========= ========= ========= =========
Mode      Setup, SS Setup, TT Setup, FF Hold, SS  Hold, TT  Hold, FF
========= ========= ========= ========= ========= ========= =========
w         +30.6     +213.0    +266.4    +31.9     +17.5     +10.3
n         +158.8    +427.6    +546.8    +31.9     +17.5     +10.3
shift     +158.8    +427.6    +578.1    +31.9     +17.5     +10.3
capture   +158.8    +427.6    +578.1    +31.9     +17.5     +10.3
========= ========= ========= ========= ========= ========= =========

The smallest setup margin, in w at SS, is inside the block scheduler, from
``u_control.u_scheduler.vector_index[3]`` to
``u_control.u_scheduler.next_end[0]``. The next two follow within 0.5 ps,
one in the FFT's butterfly, from
``u_estimator.u_fft.u_butterfly.twiddle_cosine[2]`` to ``real_cosine[29]``,
and one from the phase CORDIC to the report's angles, from
``u_control.u_phase.z[4]`` to ``u_control.report_angles[23]``.
In n, shift and capture at SS it is on the bounded wire from ``acq_rst_n``
to the request synchroniser of the clock mux in lane 7
(``u_lane7/u_clk_mux.u_request_n``), against its bound of 1,000 ps. At SS
and TT the smallest hold margin is on a scan path inside the APB agent, from
``u_apb.u_agent.response_data[27]`` to ``u_apb.u_agent.response_data[25]``,
in every mode, where the top's sign-off finds its smallest hold margin at
those corners too. At FF it is inside the control's synchroniser of lane 7's
``clk_n`` select (``u_control.gen_select_sync[7].u_sync_n``), with 10.3 ps
in every mode. The top's sign-off finds its smallest at FF in the
synchroniser of lane 2's ``clk_w`` select beside it.

**Two references for the ports.** The top's sign-off and flat timing count a
port from different registers. The sign-off takes a register of the top near
the top's mean clock arrival, which shares most of its clock path with the
port's own register. Flat timing takes a register near the mean arrival of
the whole engine, which is a lane register and shares only the root of the
trunk. When the routed top ran some 34 ps ahead of the lanes (r29), flat
timing found much less hold at the outputs, and less setup at the inputs,
than the top's sign-off, so the top's tree is balanced with the lanes again
after routing. In r53 at SS the top's mean lies 4.9 ps ahead of the
earliest lane's mean (451.6 ps in W against 456.5 to 461.5 ps). At FF the
top's registers arrive after the lanes' (a mean of 263.8 ps against 252.2
to 255.8 ps in W, 274.1 ps against 252.8 to 256.9 ps in shift, the clock
check), so flat timing finds less hold at an input that feeds a register of
the top than the sign-off does.

The layout's ECO stage meets both references. While it repairs, it gives
every output 25 ps more hold than the sign-off asks, in every mode, and
every input in w, n and mux (``smp_data``, ``smp_valid``, ``est_raddr``,
``est_ren``, ``test_mode``, ``scan_en`` and ``scan_in``) 25 ps more input
delay. In shift and capture it gives every input 20 ps more hold, because
flat timing read an input's hold about 20 ps thinner than the top's own
view there (``est_raddr[6]`` at -0.2 ps in r50). Its setup repair aims to
keep 25 ps in hand. None of these margins is in the sign-off SDC or in the
hand-off SDC, which keep the budgets of the table above and minimum external
delays of 0.

Before routing, the top's hold is repaired only where it fails, with no
margin, because the ECO stage repairs it again on the extracted wires.
Before it repairs, the ECO stage balances the clock again on those wires
and takes out the hold buffers that hold no longer needs. A buffer
goes while the worst hold slack through it, over every mode and corner,
stays above 35 ps. Each pass takes at most one buffer from each chain of
hold buffers, so that the removals do not add up on one path, and the slacks
are read again between passes. In r53 eight passes removed 2,123 of the
4,159 hold buffers that global route had left (1,159 in the first), the
repair inserted 666, and the stage routed 9,306 nets again in a single
round. Its setup repair resized 53 cells and inserted no buffer. The flow's
own timing after the ECO gave +23.7 ps of setup in w at SS, short of the
25 ps aimed at, and +10.3 ps of hold at FF.

**Hold at the outputs.** For the chip, the outputs change later after the
clock edge than their bare budget needs. In the top's sign-off their
smallest hold margin is 53.3 ps at FF, in n on ``rpt_data[16]``, and
117.2 ps at SS, in shift and capture on the same output, against 10.2 ps on
the top's inner paths. Setup is still met against the budgets above,
because the sign-off times the buffered outputs (their smallest setup
margin at SS is 166.9 ps in w and 166.8 ps in mux, both on ``rpt_valid``
behind the top's reset synchroniser), and the hand-off Liberty views carry
the extra delay in their clock-to-output arcs.

**Setup at the inputs.** For the chip, the inputs into the top's registers
keep their setup in flat timing as well as in the top's sign-off. In r53
every input into a register on ``clk_w`` has more than 31 ps of setup in
flat timing in w at SS, where the three worst paths of ``clk_w`` lie inside
the block scheduler, the FFT and the path to the report's angles. The
inputs' budgets and minimum delays are those of release 1.0.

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
clock check gives every row per mode. It lists the memories' clock pins as
a group of their own beside the top's registers, and both count in the
insertion and in the skew across lanes and top. The sign-off run reports the
latest arrival and the skew once for all modes (497.8 ps and 35.2 ps among
the top's registers), so its per-mode rows come from its mean arrivals at
the port registers.

Figures from run r53. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the top's
sign-off report, clocks check. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
insertion, pin to the latest register, SS (c)      468.4            476.2            477.7
insertion, pin to the latest register, FF (c)      272.0            276.1            282.3
mean arrival in each lane, SS (c)                  456.5 to 461.5   462.3 to 467.1   456.7 to 462.1
arrival at the top's registers, SS (c)             437.1 to 466.7,  446.5 to 476.2,  448.0 to 477.7,
                                                   mean 451.6       mean 461.0       mean 462.6
arrival at the memories' clock pins, SS (c)        377.5 to 453.7,  386.9 to 463.2,  388.4 to 464.7,
                                                   mean 419.8       mean 429.3       mean 430.8
skew in a lane, SS and FF (c)                      12.8, 8.3        12.8, 8.3        12.8, 8.3
skew across lanes and top, SS and FF (c)           91.0, 25.6       89.3, 25.6       89.3, 33.9
mean arrival at the port registers, SS (s)         474.9            476.6            486.1
mean arrival at the port registers, TT (s)         354.5            353.5            366.6
mean arrival at the port registers, FF (s)         286.5            283.8            298.3
spread of the port registers, SS (s)               10.5             10.5             10.4
worst clock slew, TT (s)                           28.6             28.6             28.6
================================================== ================ ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top. Every row of W and N is inside them, and the clock
check judges only those two modes. ``scan_clk`` is given for information.
In W at SS the top's registers span 437.1 to 466.7 ps and those of the
lanes 450.7 to 468.4 ps. The top's mean lies 4.9 ps ahead of the earliest
lane's mean, that of lane 7, and 9.9 ps ahead of the latest, that of
lane 2. After routing, the ECO stage found the top's branch of ``clk_w``
19.3 ps ahead of the lanes and padded it with one buffer by 18.6 ps, which
left it 1.8 ps ahead. It padded the branch of ``clk_n``, which was 18.4 ps
ahead, by 17.5 ps, which left it 0.9 ps ahead (the top's layout log). The
engine's insertion is set by a register of lane 2 in W and by the top's
latest register in N. The memories are clocked ahead of the registers on
purpose, for the 50 ps of hold that their timing view asks (see
`Memories`_). In W at SS they lead the top's registers by 31.8 ps on the
mean, and the earliest memory sets the low end of the skew across lanes and
top, whose high end is the engine's latest register. This leaves the skew
at SS 9.0 ps inside its limit in W and 10.7 ps in N. At FF the low end is a
memory in W and N.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 474.9 ps in W and 476.6 ps in N at SS (the TT and FF rows
above give the other corners). A chip tree that balances both clocks to one
value spends their difference out of the port budgets, 1.7 ps at SS,
1.0 ps at TT and 2.7 ps at FF. In release 1.6 (r51) the port registers were
reached at 486.4 ps in W and 480.1 ps in N at SS. A chip tree balanced to
those arrivals is off by 11.5 ps in W and by 3.5 ps in N at SS, and spends
that out of the port budgets as well, so it must be balanced again to the
figures above. The hand-off Liberty views carry the engine's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
for each mode and corner, so a chip-level clock tree can read it from them.

``pclk`` arrives at the APB port registers at a mean of 151.5 ps at SS,
with a spread of 1.2 ps (the top's sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r53 (the lane's sign-off report), the same as in r51.
Figures in ps.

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

The reset simulations of r53 saw ``rpt_valid``, ``est_rvalid``,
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

The mode-switch simulation of r53 switched W to N, back to W and to N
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

Figures from run r53 (the scan stitching of each level).

=============== ================= ======================== ====================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ====================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16 (top)        1,989             16                       2,000 flops a chain
17 (top)        1,988             17                       2,000 flops a chain
=============== ================= ======================== ====================

Every chain is within its limit, and the floorplan check passed. The lanes'
chains are as in r51. The top has 3,977 scan flops, and its longest chain
leaves 11 flops to the limit.

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r53 shifted a pattern through every chain of
the placed netlists and of the routed netlists in the hand-off, and saw it
come out after exactly the chain's length (1,800 or 1,799 shifts in the
lanes, 1,989 and 1,988 in the chains of the top). It held ``acq_rst_n`` and
``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``, ``clk_n`` and ``pclk``
at 0. Its bad cases, a lane netlist with two chains crossed and one with a
flop's shift enable tied low, gave wrong bits as they should, on the placed
and on the routed lane alike.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r53 (the hand-off LEFs). The strap pitches are those of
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

The top's M5 straps stand every 5.4 um, because with straps every 10.8 um
the top's VDD drop was 2.31% and the top did not sign off (r18).

The chip connects its grid to the engine's M7 straps and can route over the
engine on M8 and M9 only.

IR drop
-------

The 3% static IR-drop limit of each rail is split between the levels,
because a lane's cell sees the drop in the top's grid at the lane's M5 pins
plus the drop inside the lane. The lane gets 1% and the top 2%. Both checks
take ideal supplies at the level's own pins, so the drop in the chip's grid
up to the engine's M7 pins is in neither figure. The top's check takes the
current of the whole engine in W (167.0 mW), each lane at the power
of its own run and the memories at their estimate.

Figures from run r53 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.24%,       ``input1007``, near the lane's south      1%       pass
                    1.69 mV      pins (10.665, 1.89)
lane         VSS    0.23%,       ``clkbuf_3_1__f_u_clk_mux_clk_acq``, a    1%       pass
                    1.58 mV      buffer of the lane's tree (26.568, 56.16)
top          VDD    1.12%,       ``u_data2_clock22760``, the clock buffer  2%       pass
                    7.82 mV      of ``u_data2`` (66.42, 57.51)
top          VSS    1.40%,       ``u_lane2``, at lane 2 (181.644, 83.018)  2%       pass
                    9.83 mV
sum          VDD    1.36%                                                  3%       pass
sum          VSS    1.63%                                                  3%       pass
============ ====== ============ ========================================= ======== ========

Every rail is inside its share at both levels, and the sums leave 1.64% of
VDD and 1.37% of VSS to the 3% limit. The sum adds the two worst points of a
rail, which need not lie at one place, so it is an upper bound. The top's
worst VDD point lies at the east end of a row just west of lane 0, about
66 um from the west edge and 58 um from the south edge. The clock buffers of
``u_data2``, ``u_data0`` and ``u_twiddle`` and a buffer of the top's tree
(``clkbuf_3_0_0_u_clk_mux_clk_acq``) stand there in four neighbouring rows,
within about 1 um of each other. The mean VDD drop of the top is 0.32 mV
(the IR log), so the drop is local. The worst VSS point lies at lane 2. The
top's figures rest on the memories' current, which is an estimate (see
`Memories`_).

Power
=====

Power comes from the sustained workload of the sign-off bench, in which
every preamble word is reported and estimates are made and read after the
tables are loaded. It is computed at TT with the activity of a simulation
without cell delays, so glitch power is left out.

Figures from run r53, in mW. W is from the top's sign-off report and N
from its separate power run in mode N. The memories' figures are estimates
(see `Memories`_). Each line is rounded on its own, so the parts can miss
the total by 0.1 mW.

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   167.0            149.6
eight lanes, at 11.11 each (the lane's run)     88.9             88.9
memories (estimate)                             61.9             49.7
top's own cells                                 16.3             11.0
top's own cells, clock tree                     2.7              1.9
top's own cells, registers                      5.0              3.3
top's own cells, logic                          8.6              5.7
one lane alone, total                           11.11            not measured in r53
one lane alone, clock tree                      1.82             not measured in r53
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure,
150.7 mW in W and 138.6 mW in N, and each lane counts with the
11.11 mW of its own run. The memories' line is that figure less the
lanes. The lane's own run uses the workload in W, so the lanes' line in N
repeats their power in W and is not a measurement in N. The workload's
energy was 1,997 nJ in 11,955 ns in W and 2,429 nJ in 16,242 ns in N.
Power at SS and FF was not measured in r53.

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

The memories are clocked ahead of the top's registers on purpose. Their
timing view asks 50 ps of hold at every corner, and when they were clocked
30 to 65 ps after the registers, their ports and their wrappers' registers
took 1,985 hold buffers (r29). The tree stage therefore moves each memory's
clock buffer up the register tree until the memory's clock pin is within
12 ps of a target 10 ps ahead of the registers' mean at SS in W. In r53 the
tree stage aimed at 449.4 ps and clocked the memories from 440.1 ps
(``u_data0``) to 495.1 ps (``u_ref``). Six of the eight lie within the
window, and ``u_data1`` stays 6.9 ps above it and ``u_ref`` 33.7 ps (the
top's layout log). The clock buffers of ``u_data3`` and ``u_ref`` climbed
to drivers near the south edge, in the gaps between lanes 0 and 1 and
between lanes 1 and 2, and reach their macros in the west over more than
100 um of wire. After routing, the clock check gives the memories 377.5 to
453.7 ps, mean 419.8 ps, against the top's registers' mean of 451.6 ps at
SS in W, so on the mean they lead by 31.8 ps, three times the 10 ps aimed
at. Their spread grew from 55.0 ps after the tree stage to 76.3 ps after
routing, and the latest memory is clocked 2.1 ps after the registers' mean.
The earliest is clocked 62.6 ps ahead of the earliest arrival that the tree
stage estimated, so the tree stage's figures for the memories do not hold
after routing. In r53, 398 hold buffers stand at the memories' ports and 99
inside their wrappers (the added-cell query).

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

Figures from run r53 (the per-instance power lists), in mW at TT. They
are the same as in r51.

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
r53, from the lane and the top of that run. Each Liberty view is written in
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
new in r53, because the top's RTL changed (see `Changes in release 1.7`_).
Its SDCs of W and N carry two exceptions of two cycles in the tracker, as in
release 1.6. One covers the paths from the turn products to the turn
reference. The other covers the paths into the flip's decision from the
products, the peak comparison, the word count, the reference, and the
directions of the TRACK's last measured frequency over three and four words
with their known flag (specification, End marker and flip). Otherwise the
SDCs of all three modes give the same delays as in release 1.6, counted
from clock pins of the new netlist. The ECO stage's hook for input hold in
shift and capture is unset in every hand-off view, so the inputs keep a
minimum input delay of 0. The lane's RTL is that of release 1.0 and its
constraints those of release 1.2, and its SDC gives its data inputs a
minimum input delay of 20 ps, because the top launches them from broadcast
registers that are balanced to the lanes.

The hand-off check of r53 passed for both levels, and its bad case, a
broken copy of the top's views, failed as it should. Every view loaded, the
SPEF left no connected net without wires, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF.

Figures from run r53 (the hand-off check's log).

============ ================ ============ ================ ==========
Level        Outline (um)     Signal pins  Netlist          SPEF nets
                                           instances
============ ================ ============ ================ ==========
``acq_lane`` 39.474 x 114.21  317          16,172           17,271
``acq_top``  450.0 x 150.0    355          58,586           51,699
============ ================ ============ ================ ==========

The check also times the top's W and N views as one cell in a small wrapper.
The slack there is taken at the port clock, without the engine's insertion
delay, so it is only reported and is not a margin for the chip.

Interface check
---------------

The release run checks the pins against release 1.0. The interface check
compares each level's abstract LEF in the hand-off, and the lane's view that
the top is built with, against tables written from the LEFs of release 1.0.
The outline, the obstructions and every pin's direction, layer and
rectangles must be unchanged, and no pin may be added, so a later build
keeps the pins that the neighbours are placed against.

In r53 all three LEFs passed. The lane's two LEFs have an outline of
39.474 x 114.21 um and 319 pins with 331 shapes, and the top's LEF
450 x 150 um and 357 pins with 519 shapes, each as in release 1.0 (the pin
counts include VDD and VSS). The bad case gives the check copies of the
top's LEF with ``est_ready`` moved by 0.144 um, ``scan_in[3]`` on M6 in
place of M4, ``est_ren`` drawn as a polygon, and a LEF that is missing. The
check failed on each of the four, as it must.

Open limitations
================

The specification, section Known limitations, lists the function cases that
stay open in release 1.7:

* A word after two or more missed words, at the tracked position or moved,
  has no measured frequency and is tracked without a report. After one
  missed word its frequency is half the turn from the last hit.
* In W, where the detecting word lies a sample earlier than the word before
  it across a vector boundary, the block after it can be two vectors long
  and hold no word. It counts as a miss, so the word after the detecting
  word goes without a report, and three missed words after the detecting
  word end the TRACK before the end marker (6 of the 43,008 frames of the
  model sweep short-block, r52). That word reaches the pins before the
  detection is decided, so the requirement does not reach it.
* While the blocks are still one word long, a word that moved one sample can
  break the detection run. With the reference model of release 1.4, first
  words that move by a sample a word, in one direction or back and forth,
  were detected on the seventh word at the latest in W and on the sixth in N
  (run r39). Where every word moved one sample earlier from the first, every
  word after the detection was still reported within 23 cycles (run record
  r33).

The design review gives each of its cases ER-1 to ER-7, TR-1 and TR-2 a
requirement case in the testbench, and releases 1.4 to 1.7 add one for each
fault that they mend. Release 1.7 adds ``short_block_w`` and
``short_block_n`` (see `Changes in release 1.7`_). The bench of r53 passed,
and no report of the random run's long draw in r53 came later than 23
cycles.

Release 1.2 set targets for the cells that the layout adds and for W's
independence of the synthesis draw. The layout of r53 misses the targets
for the cells, and W after placement on the default draw:

========================================== ============== ========
Figure                                     Target         r53
========================================== ============== ========
hold buffers in the top                    at most 2,000  2,702
hold buffers in the engine                 at most 5,000  6,230
hold buffers in series from an input port  at most 3      9
repair buffers in the top                  at most 9,000  11,662
W after placement, default draw            met            -5.0 ps
========================================== ============== ========

* **Hold buffers in the top.** Most of the 2,702 stand on the scan chains
  (725), the sample inputs (657), APB (312 at its ports and 250 inside
  ``u_apb``) and the memories' ports (398). Their budgets count from the
  mean arrival at the top's registers, and they pay the derate of the part
  of the tree that they do not share. The memories' ports took 168 more
  than in r51, where the read clock of ``u_data3`` now arrives earliest.
* **Hold buffers in the engine.** The engine's 6,230 are the 8 x 441 of the
  lanes and the top's 2,702. Of each lane's 441, 426 stand on the inputs of
  its scan chains (the added-cell query of r31, not run on the lane in
  r53).
* **Hold buffers in series.** Up to 9 hold buffers stand in series behind a
  sample input, up to 7 behind the estimate port and up to 6 behind APB.
  None stands on the broadcast into a lane's pin. The inputs' hold counts
  from the mean arrival at the top's registers with a minimum input delay of
  0, the ingress registers are not clocked ahead, and in shift and capture
  the ECO stage repairs the inputs' hold with 20 ps more margin (see `Port
  budgets`_).
* **Repair buffers in the top.** Of the 11,662, 6,973 are setup buffers.
  Of these, 2,632 stand in the tracker and the estimator's per-bin pass, and
  678 on the lane outputs into arbitration and control. In r30 the wires
  were estimated at M4, M5 and M6 (at best 10,256 repair buffers after
  placement, at M6), the top was placed at density 0.75 (10,696), and
  repair was given a higher price of area for each step of period, which
  gained nothing.
* **W and the synthesis draw.** On the RTL of release 1.7 only draw 0 of
  the top's synthesis has been laid out. In r53 its placement missed W by
  5.0 ps with ideal clocks, at one endpoint in the phase unit's first
  rotation (``u_control.u_phase.x[17]``), and the repair after the clock
  tree met it with +12.9 ps, which routing and the ECO carried to +23.7 ps
  in the flow and sign-off to +27.6 ps. Draws 1 to 3 were not laid out on
  this RTL. On the RTL of release 1.6 draw 0 met W after placement by
  +26.6 ps (run record r51), and on that of release 1.5 draws 0 to 3 met
  it by +51.0, +49.3, +50.4 and +32.7 ps (run record r47).

For the chip, these are also open:

* Power at SS and FF has not been measured.
* Every timing, power and IR figure that rests on the memories is an
  estimate, and the memories' power holds both their Liberty figure and the
  plan's (see `Memories`_). Paths into and out of the memories are timed
  with the typical view and a 10% derate.
* Hold at FF has the smallest margins (see `Port budgets`_), with 5% OCV
  and 10 ps of hold uncertainty. Any variation that the chip adds at the
  engine's clock pins beyond that is not covered. In flat timing the
  smallest, 10.3 ps at FF in every mode, is inside a clock-select
  synchroniser of the top's control (``gen_select_sync[7]``).
* One set of RC rules serves the slow and the fast corner (the sign-off's
  corners check), so the wires have the same parasitics at SS and FF.
* The lane's own skew is reported once for all modes.
* No run has generated scan test patterns. The release run shifts the
  chains of the placed and of the routed netlists in simulation, and the
  sign-off times them in shift and capture. The equivalence check of the
  routed netlists holds ``scan_en`` and ``test_mode`` at 0, so the routed
  chains are not compared with the RTL. In r53 the top's comparison with
  the RTL left the next states of 502 of its 4,045 registers, the products
  of the per-bin pass and the FFT's butterfly and the tracker's capture arm
  and field start among them, to 64 random runs of 20,000 cycles, which
  found no difference.
* The mode-switch simulation runs the netlist without delays.
