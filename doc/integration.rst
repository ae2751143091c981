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
from run r51, the release run of release 1.6, which built both levels at
commit 0b8850d in a fresh clone beside the working checkout and ran the
whole sign-off and the project's own checks, unless a caption or the text
names another run. A figure that r51 did not measure keeps the run that
made it, such as the lane's hold buffers by place (r31). Release 1.5 was
signed off by run r48 at commit 8571362, release 1.4 by run r43 at commit
a6fb192, release 1.3 by run r37 at commit c5a17c9, release 1.2 by run r31
at commit d933103, release 1.1 by run r28 at commit 95331e7, and release
1.0 by run r24 at commit 0df47a1.

In r51 both levels signed off, ``acq_lane`` with 27 checks passed and
``acq_top`` with 29, and no check failed (SIGNOFF PASS at both levels). The
clone stood beside the locked files, so the lock check passed at both
levels too. The project's own checks passed as well: flat timing in all
twelve sessions, the clock check, the cell mix of each level, the floorplan
check, the hand-off views with their read-back check and its bad case, the
interface check of both levels with its bad case, the reset, mode-switch,
scan shift and tracker simulations and the memory enable check, each with
its bad cases, the tracker's turn check with its bad case, the random run's
long draw, and the top's power in N.

Changes in release 1.6
======================

Release 1.6 mends two function faults of release 1.5 in the top's tracker,
scheduler and control. The ports, their order and positions, the outlines
and the register map are unchanged, and the lane's RTL is still that of
release 1.0. The top's RTL changed, so every view of the top is new, and the
chip must take every view of the top from the hand-off of the release run
r51.

For the modem:

* **An end marker after missed words before any report is found.** In
  TRACK the turn of a hit after two or three misses spans three or four
  words, and it is tested against the TRACK's frequency over as many words.
  Release 1.5 took that frequency from the TRACK's reports only, so before
  the first report such a turn was not tested, the end marker was tracked as
  a ``Ga`` word and its frame got no estimate. Now every word that continues
  a detection run has its frequency measured as a hit's would be, without a
  report, and until the TRACK's first report the last of these
  measurements is the reference (specification, End marker and flip). The
  mend adds no report, because the bridge after one missed word still asks
  for a reported frequency. In r51 the bench cases ``marker_unreported_w``
  and ``marker_unreported_n`` had all 9 frames of each case estimated, where
  release 1.5 estimated none of them. Over the model sweep
  ``marker-misses`` (45,440 frames) release 1.5 left 19,840 fields without
  an estimate, and the mended model none (run record r49).
* **A gap after a second tail keeps the window together.** After a second
  tail the end of the next block can lie up to two vectors past the next
  word's window. When a gap closed that block, release 1.5 tested the
  held-back vectors against that end, so a vector that held part of the
  window opened the next block. A word was then lost, or reported 28 cycles
  late with half the carrier's turn. While the chain is pending, the tail
  test now takes the window's last vector, and the vectors after it open
  the next block as before (specification, Gaps in smp_valid). In r51 the
  bench case ``second_tail_w`` reported all of its 66 required words within
  24 cycles and within 1 step of frequency, where release 1.5 lost 11 of
  them. Over the model sweep ``second-tail`` (131,072 frames) release 1.5
  failed 648 frames, and the mended model none (run record r49).

For the chip, nothing changes at the pins. The hand-off SDCs of W and N
carry the tracker's two-cycle paths as before (see `Hand-off views`_). The
one change to the constraints is a hook through which the layout's ECO
stage asks for more input hold in shift and capture
(``SHIFT_INPUT_HOLD_MARGIN``). It is unset at sign-off and in the hand-off
views, so the hand-off SDCs give the same delays as in release 1.5. The
ECO stage itself now keeps 25 ps of setup in hand where it kept 5 ps, and
20 ps more hold at the inputs in shift and capture (see `Port budgets`_).

Figures against release 1.5
---------------------------

The table sets the figures of r51 against those of r48. The lane's RTL,
constraints and layout settings did not change, and every figure of the lane
in r51 equals that of r48. The top's RTL changed in its tracker, scheduler
and control. Synthesis gives the top 163 fewer cells and 2 more flops than
in r48. The block scheduler gained 251 cells for the new tail test, and the
per-bin pass, whose RTL did not change, lost 316 in the synthesis draw. The
top's placement, tree, buffers and timing are all new.

W's margin at SS went up from +39.2 to +40.6 ps in the top's sign-off and
from +35.8 to +38.6 ps in flat timing. The worst W path now ends at the
block scheduler's next block end, whose logic the mend changed. In the
sign-off it starts at the tracker's count of missed words
(``u_control.u_tracker.misses[1]`` to ``u_control.u_scheduler.next_end[0]``),
and in flat timing it lies inside the scheduler (see `Port budgets`_).
Placement met W there by +26.6 ps with ideal clocks, where r48 had
+51.0 ps on the FFT (the top's layout log).

N, shift and capture lost 85 to 104 ps at SS. Their worst path in the top's
sign-off and in flat timing is now the bounded wire of the asynchronous
``rate_sel`` to lane 7, at the east end of the row, with +254.7 ps in the
sign-off and +119.5 ps in flat timing, where flat timing ends it at the
request synchroniser of lane 7's clock mux. The repair now drives that wire
through 13 buffers on the top in place of 11, and it reaches the
synchroniser 861.2 ps after the pin, against 757.7 ps in r48. In r48 the
top's worst in N was the bound on ``acq_rst_n`` to the same lane
(+339.7 ps). The wire has no cycle to meet, and both bounds still hold with
margin (see `Port budgets`_).

In the clocks, the ECO stage found the top's branch of ``clk_w`` 32.9 ps
ahead of the lanes after routing, and padded it with two buffers by
37.9 ps. It padded ``clk_n`` by 16.9 ps (see `Clocks`_). The port registers
are now reached 486.4 ps after ``clk_w`` at SS, 2.3 ps later than in r48,
and 480.1 ps after ``clk_n``, 11.3 ps earlier, so ``clk_n`` now reaches
them 6.3 ps before ``clk_w``, where it came 7.3 ps after it in r48. The
top's registers span 26.1 ps at SS in W, against 41.7 ps, so the insertion
fell from 484.6 to 473.5 ps in W and from 494.2 to 474.5 ps in N, and the
skew across lanes and top from 59.1 to 56.5 ps at SS and from 32.7 to
25.0 ps at FF.

The top has 101 more hold buffers and 1,099 more repair buffers than in
r48. Placement's repair inserted 4,635 buffers for slew and wire length in
1,954 nets and 8,602 for setup, and removed 916, where r48's inserted 4,259
in 1,716 nets and 8,485, and removed 1,079. The ECO's setup repair resized
one cell and inserted no buffer. The hold buffers on the sample inputs rose
from 552 to 616, and up to 9 now stand in series behind one of them, where
r48 had 7. The ECO's hold repair, which now gives the inputs 20 ps more hold
in shift and capture, started from -5.7 ps on a sample input
(``u_ingress.input_data[127]``) and inserted 636 hold buffers, against 591
in r48 (the top's layout log). The top's scan chains hold 2,000 and 1,999
flops, so the longest reaches the limit of 2,000 exactly (see `Scan`_).
The top's worst VDD drop rose from 1.05% to 1.84%, now at a buffer of the
top's clock tree beside the memory cluster, where four of the memories'
clock buffers stand in the same row (see `IR drop`_).

The random run's long draw (seeds 7001 to 7128, 128 runs of 16 frames in W
and N) placed 28,757 words, of which 21,599 needed a report. The engine
reported 22,434 words, as in r48, with no required word lost and none
reported late, and its longest report latency was 23 cycles. The random run
fades no word, so it never forms a tail of two vectors (run record r46).

Figures from runs r48 (release 1.5) and r51 (release 1.6). Slack, arrivals,
insertion and skew in ps, power in mW at TT. Placed instances and buffers
are counted in the routed DEFs, with the tap cells but without the fillers,
and the longest chain of hold buffers by the added-cell query on the routed
top. Flat setup in shift and capture equals that in n at SS and TT in both
runs.

================================================== ======================= ======================= =====
Figure                                             r48                     r51                     Moved
================================================== ======================= ======================= =====
lane cells, synthesized                            13,623                  13,623                  no
top's own cells, synthesized                       29,985                  29,822                  yes
top's own flops, synthesized                       4,063                   4,065                   yes
placed instances, lane                             16,172                  16,172                  no
placed instances, top                              56,999                  58,206                  yes
placed instances, engine                           186,375                 187,582                 yes
hold buffers, lane                                 441                     441                     no
hold buffers, top                                  2,150                   2,251                   yes
hold buffers, engine                               5,678                   5,779                   yes
most hold buffers in series from a top input       7                       9                       yes
repair buffers, lane                               553                     553                     no
repair buffers, top                                11,602                  12,701                  yes
top setup at SS, w and mux                         +39.2                   +40.6                   yes
top setup at SS, n                                 +339.7                  +254.7                  yes
top setup at SS, shift and capture                 +348.2                  +248.5                  yes
top hold at FF, every mode                         +9.4                    +9.5                    yes
lane setup at SS, w and mux, n, shift and capture  +42.3, +369.1, +414.8   +42.3, +369.1, +414.8   no
lane hold at FF, w, n and the other modes          +9.9, +9.3, +10.2       +9.9, +9.3, +10.2       no
flat setup at SS, w and n                          +35.8, +223.0           +38.6, +119.5           yes
flat setup at TT, w and n                          +232.3, +460.4          +221.2, +405.4          yes
flat setup at FF, w, n, shift and capture          +278.5, +561.1, +592.3  +279.8, +563.8, +565.6  yes
flat hold at SS, every mode                        +33.5                   +33.8                   yes
flat hold at TT, w and n, shift and capture        +18.3, +18.3            +18.8, +18.8            yes
flat hold at FF, w, n, shift and capture           +10.0, +10.0, +10.0     +10.0, +10.0, +10.0     no
mean arrival at the port registers, W, SS, TT, FF  484.1, 360.1, 289.8     486.4, 361.3, 289.7     yes
mean arrival at the port registers, N, SS, TT, FF  491.4, 363.8, 291.4     480.1, 354.6, 282.9     yes
mean arrival at the top's registers, SS, W         458.8                   460.0                   yes
mean arrival in each lane, SS, W                   456.9 to 465.1          456.5 to 463.3          yes
insertion delay at SS, W and N                     484.6, 494.2            473.5, 474.5            yes
insertion delay at FF, W and N                     277.1, 280.6            271.6, 271.2            yes
skew in a lane, SS and FF                          12.8, 8.3               12.8, 8.3               no
skew across lanes and top, SS and FF               59.1, 32.7              56.5, 25.0              yes
power of the engine, W and N                       166.9, 149.6            167.1, 149.7            yes
power of the top's own cells, W and N              16.2, 11.0              16.4, 11.1              yes
power of one lane, W                               11.11                   11.11                   no
static IR drop, lane, VDD and VSS                  0.24%, 0.23%            0.24%, 0.23%            no
static IR drop, top, VDD and VSS                   1.05%, 1.40%            1.84%, 1.40%            yes
static IR drop, sum, VDD and VSS                   1.29%, 1.63%            2.08%, 1.63%            yes
scan chains of a lane                              1,800 and 1,799         1,800 and 1,799         no
scan chains of the top                             1,999 and 1,998         2,000 and 1,999         yes
================================================== ======================= ======================= =====

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r51 (the top's abstract LEF in the hand-off).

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

The interface check of r51 found the top's LEF as in release 1.0 (see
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
run r51. Figures are external delays in ps. They have not changed since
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
no hold check. In r51 ``rate_sel`` reaches the pin of lane 7, the farthest
lane, 796.2 ps after the engine's pin (the top's sign-off, mode n at SS),
and the request synchroniser of its clock mux after 861.2 ps (flat timing).
The chip has no timing to meet on them, but each must be a clean level. A
glitch on ``rate_sel`` can start a rate switch, and one on a reset resets
its side.

Both levels met every budget in r51, and their slack checks passed. The
tightest margins are in the table. The top's smallest setup margin,
+40.6 ps in w and mux, is on a path from the tracker into the block
scheduler's next block end, from ``u_control.u_tracker.misses[1]`` to
``u_control.u_scheduler.next_end[0]``. In n, shift and capture it is on the
bounded wire from ``rate_sel`` to lane 7 (``u_lane7/rate_sel``). The sign-off
times that wire against the lane view's setup arc at the pin, which gives
it 201.0 ps of credit, so of the +254.7 ps in n the wire itself keeps
53.8 ps to its bound of 850 ps.
The top's smallest hold margin, +9.5 ps at FF in every mode, is inside the
APB's acknowledge synchroniser (``u_apb.u_acknowledge_sync``).

Figures from run r51 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +40.6            +9.5            +42.3            +9.9
n         +254.7           +9.5            +369.1           +9.3
mux       +40.6            +9.5            +42.3            +10.2
shift     +248.5           +9.5            +414.8           +10.2
capture   +248.5           +9.5            +414.8           +10.2
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. Flat timing puts
the lanes' own netlists and parasitics in their place and times the whole
engine in every mode and corner. It passed in all twelve sessions.

Figures from run r51 (the flat timing logs,
``build/acq_top/flat/<mode>_<corner>.log``), in ps.

========= ========= ========= ========= ========= ========= =========
Mode      Setup, SS Setup, TT Setup, FF Hold, SS  Hold, TT  Hold, FF
========= ========= ========= ========= ========= ========= =========
w         +38.6     +221.2    +279.8    +33.8     +18.8     +10.0
n         +119.5    +405.4    +563.8    +33.8     +18.8     +10.0
shift     +119.5    +405.4    +565.6    +33.8     +18.8     +10.0
capture   +119.5    +405.4    +565.6    +33.8     +18.8     +10.0
========= ========= ========= ========= ========= ========= =========

The smallest setup margin, in w at SS, is inside the block scheduler, from
``u_control.u_scheduler.center[1]`` to ``u_control.u_scheduler.next_end[1]``,
next to the sign-off's worst path. The next two lie in the lag units of
lanes 2 and 3, from ``u_lag.history_q[255]`` to ``u_lag.real_cross[28]``
(+38.8 ps each). In n, shift and capture at SS it is on the bounded wire
from ``rate_sel`` to the request synchroniser of the clock mux in lane 7
(``u_lane7/u_clk_mux.u_request_n``), against its bound of 1,000 ps. At SS
and TT the smallest hold margin is on a scan path inside the tracker, from
``u_control.u_tracker.step1_words[2]`` to
``u_control.u_tracker.step1_words[1]``, in every mode. At FF it is inside
the APB's acknowledge synchroniser (``u_apb.u_acknowledge_sync``), with
10.0 ps in every mode, where the top's sign-off finds its smallest hold
margin too.

**Two references for the ports.** The top's sign-off and flat timing count a
port from different registers. The sign-off takes a register of the top near
the top's mean clock arrival, which shares most of its clock path with the
port's own register. Flat timing takes a register near the mean arrival of
the whole engine, which is a lane register and shares only the root of the
trunk. When the routed top ran some 34 ps ahead of the lanes (r29), flat
timing found much less hold at the outputs, and less setup at the inputs,
than the top's sign-off, so the top's tree is balanced with the lanes again
after routing. In r51 at SS the top's mean lies among the lanes'
means (460.0 ps in W against 456.5 to 463.3 ps). At FF the top's registers
arrive after the lanes' (a mean of 264.4 ps against 250.9 to 255.8 ps in W,
271.9 ps against 251.5 to 256.5 ps in shift, the clock check), so flat
timing finds less hold at an input that feeds a register of the top than
the sign-off does.

The layout's ECO stage meets both references. While it repairs, it gives
every output 25 ps more hold than the sign-off asks, in every mode, and
every input in w, n and mux (``smp_data``, ``smp_valid``, ``est_raddr``,
``est_ren``, ``test_mode``, ``scan_en`` and ``scan_in``) 25 ps more input
delay. In shift and capture it gives every input 20 ps more hold, because
flat timing read an input's hold about 20 ps thinner than the top's own
view there (``est_raddr[6]`` at -0.2 ps in r50). Its setup repair keeps
25 ps in hand. None of these margins is in the sign-off SDC or in the
hand-off SDC, which keep the budgets of the table above and minimum external
delays of 0.

Before routing, the top's hold is repaired only where it fails, with no
margin, because the ECO stage repairs it again on the extracted wires.
Before it repairs, the ECO stage balances the clock again on those wires
and takes out the hold buffers that hold no longer needs. A buffer
goes while the worst hold slack through it, over every mode and corner,
stays above 35 ps. Each pass takes at most one buffer from each chain of
hold buffers, so that the removals do not add up on one path, and the slacks
are read again between passes. In r51 six passes removed 1,120 of the
2,735 hold buffers that global route had left (864 in the first), the
repair inserted 636, and the stage routed 7,396 nets again in a single
round. The flow's own timing after the ECO gave +32.8 ps of setup in w at
SS and +9.6 ps of hold at FF.

**Hold at the outputs.** For the chip, the outputs change later after the
clock edge than their bare budget needs. In the top's sign-off their
smallest hold margin is 53.1 ps at FF, in mux on ``rpt_data[37]``, and
114.7 ps at SS, on the same output, against 9.5 ps on the top's inner
paths. Setup is still met against the budgets above, because the sign-off
times the buffered outputs (their smallest setup margin at SS is 183.7 ps in
w and 149.1 ps in mux, both on ``scan_out[10]``, the output of lane 5's first
chain), and the hand-off Liberty views carry the extra delay in their
clock-to-output arcs.

**Setup at the inputs.** For the chip, the inputs into the top's registers
keep their setup in flat timing as well as in the top's sign-off. In r51
every input into a register on ``clk_w`` has at least 38.8 ps of setup in
flat timing in w at SS, where the three worst paths of ``clk_w`` lie inside
the block scheduler and the lag units of lanes 2 and 3. The inputs' budgets
and minimum delays are those of release 1.0.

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
latest arrival and the skew once for all modes (502.8 ps and 30.2 ps among
the top's registers), so its per-mode rows come from its mean arrivals at
the port registers.

Figures from run r51. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the top's
sign-off report, clocks check. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
insertion, pin to the latest register, SS (c)      473.5            474.5            469.1
insertion, pin to the latest register, FF (c)      271.6            271.2            279.1
mean arrival in each lane, SS (c)                  456.5 to 463.3   460.1 to 467.1   452.7 to 461.4
arrival at the top's registers, SS (c)             447.4 to 473.5,  448.4 to 474.5,  443.0 to 469.1,
                                                   mean 460.0       mean 461.0       mean 455.8
arrival at the memories' clock pins, SS (c)        417.0 to 461.7,  418.0 to 462.7,  412.6 to 457.3,
                                                   mean 443.4       mean 444.4       mean 439.0
skew in a lane, SS and FF (c)                      12.8, 8.3        12.8, 8.3        12.8, 8.3
skew across lanes and top, SS and FF (c)           56.5, 25.0       56.5, 24.4       56.5, 31.9
mean arrival at the port registers, SS (s)         486.4            480.1            474.7
mean arrival at the port registers, TT (s)         361.3            354.6            358.0
mean arrival at the port registers, FF (s)         289.7            282.9            290.8
spread of the port registers, SS (s)               11.5             11.5             11.4
worst clock slew, TT (s)                           26.2             26.2             26.2
================================================== ================ ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top. Every row of W and N is inside them, and the clock
check judges only those two modes. ``scan_clk`` is given for information.
In W at SS the top's registers span 447.4 to 473.5 ps and those of the
lanes 450.7 to 470.2 ps. The top's mean lies among the lanes' means, 3.5 ps
after that of lane 7 and 3.3 ps before that of lane 2. After routing, the
ECO stage found the top's branch of ``clk_w`` 32.9 ps ahead of the lanes and
padded it with two buffers, by 23.5 and 14.4 ps, which left it 3.9 ps
behind them. It padded the branch of ``clk_n``, which was 17.5 ps ahead, by
16.9 ps, which left it 1.8 ps ahead (the top's layout log). The top's
latest register sets the engine's insertion in W and N. The memories are clocked
ahead of the registers on purpose, for the 50 ps of hold that their timing
view asks (see `Memories`_). In W at SS they lead the top's registers by
16.6 ps on the mean, and they set the low end of the skew across lanes and
top, whose high end is the top's latest register. At FF the low end is
lane 7 in W and a memory in N.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 486.4 ps in W and 480.1 ps in N at SS (the TT and FF rows
above give the other corners). A chip tree that balances both clocks to one
value spends their difference out of the port budgets, 6.3 ps at SS,
6.7 ps at TT and 6.8 ps at FF. In release 1.5 (r48) the port registers were
reached at 484.1 ps in W and 491.4 ps in N at SS, with ``clk_n`` the later
of the two. A chip tree balanced to those arrivals is off by 2.3 ps in W and
by 11.3 ps in N at SS, and spends that out of the port budgets as well, so
it must be balanced again to the figures above. The hand-off Liberty views carry the engine's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
for each mode and corner, so a chip-level clock tree can read it from them.

``pclk`` arrives at the APB port registers at a mean of 146.9 ps at SS,
with a spread of 1.5 ps (the top's sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r51 (the lane's sign-off report), the same as in r48.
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

The reset simulations of r51 saw ``rpt_valid``, ``est_rvalid``,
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

The mode-switch simulation of r51 switched W to N, back to W and to N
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

Figures from run r51 (the scan stitching of each level).

=============== ================= ======================== ====================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ====================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16 (top)        2,000             16                       2,000 flops a chain
17 (top)        1,999             17                       2,000 flops a chain
=============== ================= ======================== ====================

Every chain is within its limit, and the floorplan check passed. The lanes'
chains are as in r48. The top has 3,999 scan flops, 2 more than in r48 for
the detection run's measurement, and its longest chain holds exactly the
limit, with one flop left on the other.

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r51 shifted a pattern through every chain of
the placed netlists and of the routed netlists in the hand-off, and saw it
come out after exactly the chain's length (1,800 or 1,799 shifts in the
lanes, 2,000 and 1,999 in the chains of the top). It held ``acq_rst_n`` and
``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``, ``clk_n`` and ``pclk``
at 0. Its bad cases, a lane netlist with two chains crossed and one with a
flop's shift enable tied low, gave wrong bits as they should, on the placed
and on the routed lane alike.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r51 (the hand-off LEFs). The strap pitches are those of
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
current of the whole engine in W (167.1 mW), each lane at the power
of its own run and the memories at their estimate.

Figures from run r51 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.24%,       ``input1007``, near the lane's south      1%       pass
                    1.69 mV      pins (10.665, 1.89)
lane         VSS    0.23%,       ``clkbuf_3_1__f_u_clk_mux_clk_acq``, a    1%       pass
                    1.58 mV      buffer of the lane's tree (26.568, 56.16)
top          VDD    1.84%,       ``clkbuf_4_1__f_u_clk_mux_clk_acq``, a    2%       pass
                    12.86 mV     buffer of the top's tree (48.978, 82.35)
top          VSS    1.40%,       ``u_lane2``, at lane 2 (181.644, 83.018)  2%       pass
                    9.83 mV
sum          VDD    2.08%                                                  3%       pass
sum          VSS    1.63%                                                  3%       pass
============ ====== ============ ========================================= ======== ========

Every rail is inside its share at both levels, and the sums leave 0.92% of
VDD and 1.37% of VSS to the 3% limit. The sum adds the two worst points of a
rail, which need not lie at one place, so it is an upper bound. The top's
worst VDD point lies at the west end of a row that starts at the memory
cluster, about 49 um from the west edge and 82 um from the south edge. The
tree buffer there stands beside four of the memories' clock buffers
(``u_data1``, ``u_data2``, ``u_est1`` and ``u_twiddle``) within 2 um in the
same row. In r48 the same tree buffer stood beside two of them, and the
worst VDD point, 1.05%, was the twiddle memory in the north-west corner.
The mean VDD drop of the top is 0.32 mV, as in r48 (the IR log), so the
drop is local. The worst VSS point lies at lane 2, as in r48. The top's
figures rest on the memories' current, which is an estimate (see
`Memories`_).

Power
=====

Power comes from the sustained workload of the sign-off bench, in which
every preamble word is reported and estimates are made and read after the
tables are loaded. It is computed at TT with the activity of a simulation
without cell delays, so glitch power is left out.

Figures from run r51, in mW. W is from the top's sign-off report and N
from its separate power run in mode N. The memories' figures are estimates
(see `Memories`_). Each line is rounded on its own, so the parts can miss
the total by 0.1 mW.

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   167.1            149.7
eight lanes, at 11.11 each (the lane's run)     88.9             88.9
memories (estimate)                             61.9             49.7
top's own cells                                 16.4             11.1
top's own cells, clock tree                     2.6              1.8
top's own cells, registers                      5.0              3.3
top's own cells, logic                          8.8              5.9
one lane alone, total                           11.11            not measured in r51
one lane alone, clock tree                      1.82             not measured in r51
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure,
150.7 mW in W and 138.6 mW in N, and each lane counts with the
11.11 mW of its own run. The memories' line is that figure less the
lanes. The lane's own run uses the workload in W, so the lanes' line in N
repeats their power in W and is not a measurement in N. The workload's
energy was 1,998 nJ in 11,955 ns in W and 2,431 nJ in 16,242 ns in N.
Power at SS and FF was not measured in r51.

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
12 ps of a target 10 ps ahead of the registers' mean at SS in W. In r51 the
tree stage aimed at 418.4 ps and clocked the memories from 408.1 ps
(``u_ref``) to 430.8 ps (``u_data1``). Seven of the eight lie within the
window, and ``u_data1`` stays 0.4 ps above it (the top's layout log). After
routing, the clock check gives the memories 417.0 to 461.7 ps, mean
443.4 ps, against the top's registers' mean of 460.0 ps at SS in W, so on
the mean they lead by 16.6 ps, more than the 10 ps aimed at. Their spread
grew from 22.7 ps after the tree stage to 44.7 ps after routing, and the
latest memory is clocked 1.7 ps after the registers' mean. In r51, 230 hold
buffers stand at the memories' ports and 30 inside their wrappers (the
added-cell query).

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

Figures from run r51 (the per-instance power lists), in mW at TT. They
are the same as in r48.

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
r51, from the lane and the top of that run. Each Liberty view is written in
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
new in r51, because the top's RTL changed (see `Changes in release 1.6`_).
Its SDCs of W and N carry two exceptions of two cycles in the tracker, as in
release 1.5. One covers the paths from the turn products to the turn
reference. The other covers the paths into the flip's decision from the
products, the peak comparison, the word count, the reference, and the
directions of the TRACK's last measured frequency over three and four words
with their known flag (specification, End marker and flip). Otherwise the
SDCs of W and N give the same delays as in release 1.5, counted from clock
pins of the new netlist, and the SDC of shift is the same file as in r48.
The ECO stage's hook for input hold in shift and capture is unset in every
hand-off view, so the inputs keep a minimum input delay of 0. The lane's RTL is that of release 1.0
and its constraints those of release 1.2, and its SDC gives its data inputs
a minimum input delay of 20 ps, because the top launches them from
broadcast registers that are balanced to the lanes.

The hand-off check of r51 passed for both levels, and its bad case, a
broken copy of the top's views, failed as it should. Every view loaded, the
SPEF left no connected net without wires, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF.

Figures from run r51 (the hand-off check's log).

============ ================ ============ ================ ==========
Level        Outline (um)     Signal pins  Netlist          SPEF nets
                                           instances
============ ================ ============ ================ ==========
``acq_lane`` 39.474 x 114.21  317          16,172           17,271
``acq_top``  450.0 x 150.0    355          58,222           51,363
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

In r51 all three LEFs passed. The lane's two LEFs have an outline of
39.474 x 114.21 um and 319 pins with 331 shapes, and the top's LEF
450 x 150 um and 357 pins with 519 shapes, each as in release 1.0 (the pin
counts include VDD and VSS). The bad case gives the check copies of the
top's LEF with ``est_ready`` moved by 0.144 um, ``scan_in[3]`` on M6 in
place of M4, ``est_ren`` drawn as a polygon, and a LEF that is missing. The
check failed on each of the four, as it must.

Open limitations
================

The specification, section Known limitations, lists the function cases that
stay open in release 1.6:

* A word after two or more missed words, at the tracked position or moved,
  has no measured frequency and is tracked without a report. After one
  missed word its frequency is half the turn from the last hit.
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

The design review gives each of its cases ER-1 to ER-7, TR-1 and TR-2 a
requirement case in the testbench, and releases 1.4, 1.5 and 1.6 add one for
each fault that they mend. Release 1.6 adds ``marker_unreported_w``,
``marker_unreported_n`` and ``second_tail_w`` (see `Changes in release
1.6`_). The bench of r51 passed, and no report of the random run's long
draw in r51 came later than 23 cycles.

Release 1.2 set targets for the cells that the layout adds and for W's
independence of the synthesis draw. The layout of r51 misses the targets
for the cells:

========================================== ============== ========
Figure                                     Target         r51
========================================== ============== ========
hold buffers in the top                    at most 2,000  2,251
hold buffers in the engine                 at most 5,000  5,779
hold buffers in series from an input port  at most 3      9
repair buffers in the top                  at most 9,000  12,701
========================================== ============== ========

* **Hold buffers in the top.** Most of the 2,251 stand on the scan chains
  (618), the sample inputs (616), APB (305 at its ports and 258 inside
  ``u_apb``) and the memories' ports (230). Their budgets count from the
  mean arrival at the top's registers, and they pay the derate of the part
  of the tree that they do not share.
* **Hold buffers in the engine.** The engine's 5,779 are the 8 x 441 of the
  lanes and the top's 2,251. Of each lane's 441, 426 stand on the inputs of
  its scan chains (the added-cell query of r31, not run on the lane in
  r51).
* **Hold buffers in series.** Up to 9 hold buffers stand in series behind a
  sample input, up to 6 behind the estimate port and up to 6 behind APB.
  None stands on the broadcast into a lane's pin. The inputs' hold counts
  from the mean arrival at the top's registers with a minimum input delay of
  0, the ingress registers are not clocked ahead, and in shift and capture
  the ECO stage repairs the inputs' hold with 20 ps more margin (see `Port
  budgets`_).
* **Repair buffers in the top.** Of the 12,701, 8,895 are setup buffers.
  Of these, 2,933 stand in the tracker and the estimator's per-bin pass, and
  1,215 on the lane outputs into arbitration and control. In r30 the wires
  were estimated at M4, M5 and M6 (at best 10,256 repair buffers after
  placement, at M6), the top was placed at density 0.75 (10,696), and
  repair was given a higher price of area for each step of period, which
  gained nothing.
* **W and the synthesis draw.** On the RTL of release 1.6 only draw 0 of
  the top's synthesis has been laid out. In r51 it met W after placement by
  +26.6 ps with ideal clocks, on the block scheduler's next block end, and
  went through routing and sign-off. Draws 1 to 3 were not laid out on this
  RTL. On the RTL of release 1.5 W after placement was met at each of the
  draws 0 to 3, by +51.0, +49.3, +50.4 and +32.7 ps (run record r47).

For the chip, these are also open:

* Power at SS and FF has not been measured.
* Every timing, power and IR figure that rests on the memories is an
  estimate, and the memories' power holds both their Liberty figure and the
  plan's (see `Memories`_). Paths into and out of the memories are timed
  with the typical view and a 10% derate.
* Hold at FF has the smallest margins (see `Port budgets`_), with 5% OCV
  and 10 ps of hold uncertainty. Any variation that the chip adds at the
  engine's clock pins beyond that is not covered. In flat timing the
  smallest, 10.0 ps at FF in every mode, is inside the APB's acknowledge
  synchroniser.
* One set of RC rules serves the slow and the fast corner (the sign-off's
  corners check), so the wires have the same parasitics at SS and FF.
* The lane's own skew is reported once for all modes.
* No run has generated scan test patterns. The release run shifts the
  chains of the placed and of the routed netlists in simulation, and the
  sign-off times them in shift and capture. The equivalence check of the
  routed netlists holds ``scan_en`` and ``test_mode`` at 0, so the routed
  chains are not compared with the RTL. In r51 the top's comparison with
  the RTL left the next states of 502 of its 4,067 registers, the tracker's
  capture arm and field start and the block scheduler's next block end
  among them, to 64 random runs of 20,000 cycles, which found no
  difference.
* The mode-switch simulation runs the netlist without delays.
