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
from run r28, the release run of release 1.1, which built both levels at
commit 95331e7 and ran the whole sign-off and the project's own checks,
unless a caption or the text names another run. Release 1.0 was signed off
by run r24 at commit 0df47a1.

In r28 both levels signed off, ``acq_lane`` with 27 checks passed and
``acq_top`` with 29, and no check failed (SIGNOFF PASS at both levels).
The project's own checks passed as well: flat timing in all twelve
sessions, the clock check, the cell mix of each level, the floorplan check,
the hand-off views with their read-back check and its bad case, the
interface check of both levels with its bad case, the reset, mode-switch,
scan shift and tracker simulations and the memory enable check, each with
its bad cases, and the top's power in N.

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

The release run now checks the pins against release 1.0. The interface
check compares each level's abstract LEF in the hand-off, and the lane's
view that the top is built with, against tables written from the LEFs of
release 1.0. The outline, the obstructions and every pin's direction, layer
and rectangles must be unchanged, and no pin may be added, so a later build
keeps the pins that the neighbours are placed against.

In r28 all three LEFs passed. The lane's two LEFs have an outline of
39.474 x 114.21 um and 319 pins with 331 shapes, and the top's LEF
450 x 150 um and 357 pins with 519 shapes, each as in release 1.0 (the pin
counts include VDD and VSS). The bad case gives the check copies of the
top's LEF with ``est_ready`` moved by 0.144 um, ``scan_in[3]`` on M6 in
place of M4, ``est_ren`` drawn as a polygon, and a LEF that is missing. The
check failed on each of the four, as it must.

Figures against release 1.0
---------------------------

The table sets the figures of r28 against those of r24. The lane's figures
did not move, because its netlist is the same file as in release 1.0, and
r28 gave exactly the figures of r24 for its cells, placed instances, slack,
IR drop, power, clocks and chains. Of the top's figures only the IR drop
stayed, to within 0.01 mV. The others moved with the top's new netlist and
its ECO stage. For the chip, the largest change is in the clocks, where N
now reaches the port registers 22.5 ps later than W at SS (see `Clocks`_).

Figures from runs r24 (release 1.0) and r28 (release 1.1). Slack, arrivals
and skew in ps, power in mW at TT. Flat setup in shift and capture equals
that in n at SS and TT in both runs.

============================================= ======================= ======================= =====
Figure                                        r24                     r28                     Moved
============================================= ======================= ======================= =====
lane cells, synthesized                       13,623                  13,623                  no
top's own cells, synthesized                  27,569                  26,659                  yes
placed instances, lane                        16,401                  16,401                  no
placed instances, top                         58,575                  58,398                  yes
placed instances, engine                      189,783                 189,606                 yes
top setup at SS, w and mux                    +10.1                   +4.8                    yes
top setup at SS, n                            +214.8                  +255.3                  yes
top setup at SS, shift and capture            +208.6                  +249.2                  yes
top hold at FF, every mode                    +13.3                   +14.0                   yes
lane setup at SS, w and mux, n, shift and     +42.3, +354.2, +411.3   +42.3, +354.2, +411.3   no
capture
lane hold at FF, w, n and the other modes     +10.0, +8.8, +13.5      +10.0, +8.8, +13.5      no
flat setup at SS, w and n                     +14.9, +72.4            +7.5, +111.5            yes
flat setup at TT, w and n                     +195.3, +373.6          +180.8, +390.4          yes
flat setup at FF, w, n, shift and capture     +269.0, +541.4, +541.4, +249.8, +530.6, +535.5, yes
                                              +541.4                  +535.5
flat hold at SS, TT and FF, every mode        +41.2, +24.7, +13.3     +16.3, +16.6, +13.1     yes
power of the engine, W and N                  168.3, 150.6            168.0, 150.4            yes
power of the top's own cells, W and N         17.2, 11.6              16.9, 11.3              yes
static IR drop, lane, VDD and VSS             0.25%, 0.24%            0.25%, 0.24%            no
static IR drop, top, VDD and VSS              1.05%, 1.41%            1.05%, 1.41%            no
static IR drop, sum, VDD and VSS              1.30%, 1.65%            1.30%, 1.65%            no
insertion delay at SS, W and N                495.6, 495.1            480.7, 493.2            yes
insertion delay at FF, W and N                267.9, 268.5            276.3, 284.3            yes
skew in a lane, SS and FF                     12.4, 8.7               12.4, 8.7               no
skew across lanes and top, SS and FF          88.6, 39.1              72.8, 42.7              yes
mean arrival at the port registers, SS, W     433.2, 434.7            429.7, 452.1            yes
and N
scan chains of a lane                         1,800 and 1,799         1,800 and 1,799         no
scan chains of the top                        1,986 and 1,985         1,982 and 1,982         yes
============================================= ======================= ======================= =====

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r28 (the top's abstract LEF in the hand-off).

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

The figures are the same as in release 1.0. The clock pins sit at the middle
of the lane row, where the root of the engine's clock trunk is, so the
chip's clock routes end at one point per clock. The sample pins span the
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
run r28. Figures are external delays in ps.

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

Both levels met every budget in r28, and their slack checks passed. The
tightest margins are in the table. The top's smallest setup margin,
4.8 ps in w and mux, is on a path inside the top's control, from
``u_control.discarded`` into the frequency unit (``u_frequency.y[13]``).

Figures from run r28 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +4.8             +14.0           +42.3            +10.0
n         +255.3           +14.0           +354.2           +8.8
mux       +4.8             +14.0           +42.3            +13.5
shift     +249.2           +14.0           +411.3           +13.5
capture   +249.2           +14.0           +411.3           +13.5
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. Flat timing puts
the lanes' own netlists and parasitics in their place and times the whole
engine in every mode and corner. It passed in all twelve sessions.

Figures from run r28 (the flat timing logs,
``build/acq_top/flat/<mode>_<corner>.log``), in ps.

========= ========= ========= ========= ========= ========= =========
Mode      Setup, SS Setup, TT Setup, FF Hold, SS  Hold, TT  Hold, FF
========= ========= ========= ========= ========= ========= =========
w         +7.5      +180.8    +249.8    +16.3     +16.6     +13.1
n         +111.5    +390.4    +530.6    +16.3     +16.6     +13.1
shift     +111.5    +390.4    +535.5    +16.3     +16.6     +13.1
capture   +111.5    +390.4    +535.5    +16.3     +16.6     +13.1
========= ========= ========= ========= ========= ========= =========

The smallest setup margin, in w at SS, is on a path inside the top's
control, from ``u_control.discarded`` into the frequency unit. In n, shift
and capture at SS it is on the bounded wire from ``rate_sel`` to the
synchroniser in lane 7. The smallest hold margins are on paths inside the
engine, not at its ports.

**Two references for the ports.** The top's sign-off and flat timing count a
port from different registers. The sign-off takes a register of the top near
the top's mean clock arrival, which shares most of its clock path with the
port's own register. Flat timing takes a register near the mean arrival of
the whole engine, which is a lane register, later and sharing only the root
of the trunk. On the same port, flat timing therefore finds less hold at an
output and less setup at an input that feeds a register of the top. The
layout's ECO stage meets both references. While it repairs, it gives every
output 40 ps more hold than the sign-off asks, in every mode, and every
input in w, n and mux (``smp_data``, ``smp_valid``, ``est_raddr``,
``est_ren``, ``test_mode``, ``scan_en`` and ``scan_in``) 40 ps more input
delay. Neither margin is in the sign-off SDC or in the hand-off SDC, which
keep the budgets of the table above and minimum external delays of 0.

The ECO stage first takes spare hold buffers off paths within 30 ps of
setup slack, each while the worst hold slack through it stays above 60 ps.
The extra input delay brings the input paths into that window, so the hold
buffers that stand on them with hold to spare can go as well. The stage
then repairs setup and hold and routes the touched nets again, in up to
three rounds, each later round repairing what the reroute of the one before
moved. In r28 the first round removed 504 of the 1,106 hold buffers on such
paths, against 387 of 682 in r26 without the extra input delay, and the
stage ran all three rounds. Its hold repair inserted 231 hold buffers (217,
14 and none in the three rounds), 198 of them on the paths of 104 of the
135 outputs.

**Hold at the outputs.** For the chip, the outputs change later after the
clock edge than their bare budget needs. In the top's sign-off their
smallest hold margin is 73.6 ps at FF (on ``est_rdata[21]``) and 165.4 ps at
SS (on ``rpt_data[3]``), against 14.0 ps on the top's inner paths. Setup is
still met against the budgets above, because the sign-off times the buffered
outputs (their smallest setup margin is 88.0 ps in w at SS, on
``rpt_valid``, and 77.4 ps in mux, on ``scan_out[13]``), and the hand-off
Liberty views carry the extra delay in their clock-to-output arcs.

**Setup at the inputs.** For the chip, the inputs into the top's registers
keep their setup in flat timing as well as in the top's sign-off. In r28
every input into a register on ``clk_w`` has more than 12.3 ps of setup in
flat timing in w at SS, where the three worst paths of ``clk_w`` lie inside
the control. The first sign-off run of release 1.1 (r26), whose ECO stage
had no input margin and ran a single round, missed setup there by 6.5 ps on
``smp_data[71]`` and by 4.3 ps on ``smp_data[79]``, while the top's own
timing gave ``smp_data[71]`` +34.4 ps. The inputs' budgets and minimum
delays are those of release 1.0.

Clocks
======

``clk_w`` (1.0 GHz), ``clk_n`` (625 MHz) and ``scan_clk`` (100 MHz) enter
at the south pins and run in one balanced trunk to the nine clock muxes, one
in each lane and one in the top. Each mux drives the tree of its partition.
``pclk`` (100 MHz) enters at the west edge and clocks the APB side through
its own test mux. ``clk_w`` and ``clk_n`` must both run in the functional
modes, because each mux keeps flops on both, and the handover in a rate
switch or a reset needs both clocks. The clocks and modes are listed in
the specification, section Clocks and resets.

The table gives the insertion delay from the clock pin to the registers and
the skew, for W and N apart, with ``scan_clk`` in shift for information. The
clock check gives every row per mode. The sign-off run reports the latest
arrival and the skew once for all modes (475.2 ps and 34.0 ps among
the top's registers), so its per-mode rows come from its mean arrivals at the
port registers.

Figures from run r28. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the top's
sign-off report, clocks check. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
insertion, pin to the latest register, SS (c)      480.7            493.2            462.4
insertion, pin to the latest register, FF (c)      276.3            284.3            270.7
mean arrival in each lane, SS (c)                  447.9 to 452.6   459.2 to 469.6   447.9 to 456.1
arrival at the top's registers, SS (c)             407.8 to 480.7,  420.4 to 493.2,  380.9 to 453.7,
                                                   mean 415.9       mean 428.5       mean 388.9
skew in a lane, SS and FF (c)                      12.4, 8.7        12.4, 8.7        12.4, 8.7
skew across lanes and top, SS and FF (c)           72.8, 42.7       72.8, 42.7       81.5, 42.7
mean arrival at the port registers, SS (s)         429.7            452.1            406.5
mean arrival at the port registers, TT (s)         318.8            337.9            309.6
mean arrival at the port registers, FF (s)         256.5            273.5            254.6
spread of the port registers, SS (s)               9.0              9.0              8.7
worst clock slew, TT (s)                           30.1             30.1             30.1
================================================== ================ ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top. Every row of W and N is inside them, and the clock
check judges only those two modes. ``scan_clk`` is given for information.
The skew across lanes and top is set by the spread of the top's own tree. In
W at SS the top's registers span 407.8 to 480.7 ps, and those of every lane
lie inside that span (441.8 to 459.0 ps). The tree was built anew for the
top's new netlist, and its spread at SS fell from 88.6 ps in release 1.0
(r24) to 72.8 ps, 27.2 ps inside the limit. At FF it rose from 39.1 ps to
42.7 ps.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 429.7 ps in W and 452.1 ps in N at SS (the TT and FF rows above
give the other corners). A chip tree that balances both clocks to one
value spends their difference out of the port budgets, 22.5 ps at SS,
19.1 ps at TT and 17.0 ps at FF. In release 1.0 the two clocks arrived
within 2.6 ps of each other, at 433.2 ps in W and 434.7 ps in N at SS
(r24). A chip tree balanced to those arrivals is off by 3.5 ps in W and by
17.4 ps in N at SS, and spends that out of the port budgets as well. The
hand-off Liberty views carry the engine's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
for each mode and corner, so a chip-level clock tree can read it from them.

``pclk`` arrives at the APB port registers at a mean of 151.9 ps at SS,
with a spread of 1.4 ps (the top's sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r28 (the lane's sign-off report). Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
mean arrival at the port registers, SS             296.8            295.5            270.0
mean arrival at the port registers, FF             161.5            160.6            146.7
spread of the port registers, SS                   6.7              6.6              6.7
skew among all registers, all modes together       40.0             40.0             40.0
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

The reset simulations of r28 saw ``rpt_valid``, ``est_rvalid``,
``est_ready`` and ``scan_out`` known 16 ns after ``acq_rst_n`` fell, and
``pready`` and ``pslverr`` known 20 ns after ``presetn`` fell, in both modes,
on the RTL and on the netlist. A reset in N came back in N, and the engine
restarted 13.6 to 14.4 cycles of ``clk_n`` after the release.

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

The mode-switch simulation of r28 switched W to N, back to W and to N again
under traffic. It found no ``clk_acq`` phase under 500 ps at any of the nine
muxes, 6 to 7 old-clock edges after ``rate_sel`` moved, and a restart 13.8
to 13.9 cycles after the switch from W to N and 18.7 cycles after the switch
from N to W. The simulation runs the netlist without delays.

Scan
====

Scan is full, with 18 chains on the top's pins. Lane ``p`` has chains ``2p``
and ``2p+1``, and the top has chains 16 and 17. Every flop is a scan cell
except the synchronisers and the flops of the clock muxes (15 in a lane and
61 in the top). Each stage of a chain inverts, because the scan cell has
only an inverted output.

Figures from run r28 (the scan stitching of each level).

=============== ================= ======================== ====================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ====================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16 (top)        1,982             16                       2,000 flops a chain
17 (top)        1,982             17                       2,000 flops a chain
=============== ================= ======================== ====================

Every chain is within its limit, and the floorplan check passed. The top has
3,964 scan flops, against 3,971 in release 1.0 (r24).

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r28 shifted a pattern through every chain of
the placed netlists and of the routed netlists in the hand-off, and saw it
come out after exactly the chain's length (1,800 or 1,799 shifts in the
lanes, 1,982 in each chain of the top). It held ``acq_rst_n`` and
``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``, ``clk_n`` and ``pclk``
at 0. Its bad cases, a lane netlist with two chains crossed and one with a
flop's shift enable tied low, gave wrong bits as they should, on the placed
and on the routed lane alike.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r28 (the hand-off LEFs). The strap pitches are those of the
flow's grid scripts.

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
current of the whole engine in W (168.0 mW), each lane at the power of its
own run and the memories at their estimate.

Figures from run r28 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.25%,       ``input933``, near the lane's south       1%       pass
                    1.73 mV      pins (5.319, 1.35)
lane         VSS    0.24%,       ``clkbuf_leaf_76_u_clk_mux_clk_acq``, a   1%       pass
                    1.69 mV      buffer of the lane's tree (16.362, 2.7)
top          VDD    1.05%,       ``u_estimator.u_twiddle.u_macro``, the    2%       pass
                    7.37 mV      twiddle memory (46.195, 137.04)
top          VSS    1.41%,       ``u_lane2``, at lane 2 (181.644, 83.018)  2%       pass
                    9.87 mV
sum          VDD    1.30%                                                  3%       pass
sum          VSS    1.65%                                                  3%       pass
============ ====== ============ ========================================= ======== ========

Every rail is inside its share at both levels, and the sums leave 1.70% of
VDD and 1.35% of VSS to the 3% limit. The sum adds the two worst points of a
rail, which need not lie at one place, so it is an upper bound. On VDD they
lie far apart (the top's at the twiddle memory in the west, the lane's in
the east), and on VSS the top's worst point is at lane 2. In r18 the top's
VDD drop was 2.31% with M5 straps every 10.8 um, and the top did not sign
off on it. The top's figures rest on the memories' current, which is an
estimate (see `Memories`_).

Power
=====

Power comes from the sustained workload of the sign-off bench, in which
every preamble word is reported and estimates are made and read after the
tables are loaded. It is computed at TT with the activity of a simulation
without cell delays, so glitch power is left out.

Figures from run r28, in mW. W is from the top's sign-off report and N
from its separate power run in mode N. The memories' figures are estimates
(see `Memories`_).

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   168.0            150.4
eight lanes, at 11.16 each (the lane's run)     89.3             89.3
memories (estimate)                             61.9             49.7
top's own cells                                 16.9             11.3
top's own cells, clock tree                     2.7              1.9
top's own cells, registers                      5.0              3.3
top's own cells, logic                          9.2              6.2
one lane alone, total                           11.16            not measured in r28
one lane alone, clock tree                      1.82             not measured in r28
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure, 151.2 mW in
W and 139.0 mW in N, and each lane counts with the 11.16 mW of its own run.
The memories' line is that figure less the lanes. The lane's own run uses
the workload in W, so the lanes' line in N repeats their power in W and is
not a measurement in N. The workload's energy was 2,009 nJ in 11,955 ns in
W and 2,442 nJ in 16,242 ns in N. Power at SS and FF was not measured in
r28.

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

Every figure that rests on the memories is an estimate:

* The timing of every path into or out of a memory, at every corner, since
  the SS and FF figures use the typical view. In its place the constraints
  derate the memories' cells by 10% (early 0.90, late 1.10), against 5% for
  every other cell, and the hand-off SDC keeps that derate.
* Power, since the memories count with what their Liberty view and the
  power figures of the sign-off configuration state.
* The top's IR drop, whose worst point on VDD is at the twiddle memory.
* DRC and LVS, which cannot look inside the memories' empty cells.

The sign-off adds the plan's power of each memory (the last column, 28.5 mW
in all, set in the sign-off configuration) to what the memory's Liberty view
gives for the workload, so the memories' line of `Power`_ holds both. The
per-instance lists of the two power runs
(``build/signoff/acq_top/power/instances.tsv`` and
``build/signoff/acq_top_power_n/power/instances.tsv``) split the Liberty
part by macro.

Figures from run r28 (the per-instance power lists), in mW at TT.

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
r28, from the lane and the top of that run. Each Liberty view is written in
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
logs of each view's session are kept beside it.

The hand-off check of r28 passed for both levels, and its bad case, a
broken copy of the top's views, failed as it should. Every view loaded, the
SPEF left no connected net without wires, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF.

Figures from run r28 (the hand-off check's log).

============ ================ ============ ================ ==========
Level        Outline (um)     Signal pins  Netlist          SPEF nets
                                           instances
============ ================ ============ ================ ==========
``acq_lane`` 39.474 x 114.21  317          16,401           17,509
``acq_top``  450.0 x 150.0    355          58,414           51,625
============ ================ ============ ================ ==========

The check also times the top's W and N views as one cell in a small wrapper.
The slack there is taken at the port clock, without the engine's insertion
delay, so it is only reported and is not a margin for the chip.

The interface check then compares the LEFs with those of release 1.0 (see
`Interface check`_).

Open limitations
================

The specification, section Known limitations, lists the function cases that
stay open in release 1.1:

* A stepped word after a miss keeps the frequency of its lag, which in N can
  be up to half a turn wrong, because the previous block result holds no
  word. The same holds for a tail whose split block was the first aligned
  one and followed the discarded block within six cycles.
* While a word moves one sample earlier on every word, a gap of ``g`` cycles
  directly after such a word delays its report to ``22 + g`` cycles, up to
  38 cycles with the reference model. Such frames are also tracked late,
  with or without gaps, as in release 1.0.
* Other gaps next to a moved word, each with a word that has moved by a
  sample and a gap placed just so, leave a report late or lose it. The
  design review lists them as ER-1 to ER-7 with their cases, and none of
  them is in a testbench case.

For the chip, these are also open:

* Power at SS and FF has not been measured.
* Every timing, power and IR figure that rests on the memories is an
  estimate, and the memories' power holds both their Liberty figure and the
  plan's (see `Memories`_). Paths into and out of the memories are timed
  with the typical view and a 10% derate.
* Hold at FF has the smallest margins (see `Port budgets`_), with 5% OCV
  and 10 ps of hold uncertainty. Any variation that the chip adds at the
  engine's clock pins beyond that is not covered.
* One set of RC rules serves the slow and the fast corner (the sign-off's
  corners check), so the wires have the same parasitics at SS and FF.
* The lane's own skew is reported once for all modes.
* No run has generated scan test patterns. The release run shifts the
  chains of the placed and of the routed netlists in simulation, and the
  sign-off times them in shift and capture. The equivalence check of the
  routed netlists holds ``scan_en`` and ``test_mode`` at 0, so the routed
  chains are not compared with the RTL.
* The mode-switch simulation runs the netlist without delays.
