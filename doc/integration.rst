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
from run r24, which built both levels from a fresh clone at commit 0df47a1
and ran the whole sign-off and the project's own checks, unless a caption
or the text names another run.

In r24 both levels signed off, ``acq_lane`` with 27 checks passed and
``acq_top`` with 29, and no check failed (SIGNOFF PASS at both levels). The
project's own checks passed as well: flat timing in all twelve sessions, the
clock check, the cell mix of each level, the reset, mode-switch and scan
simulations with their bad cases, the floorplan check, the hand-off views
with their read-back check and its bad case, and the top's power in N.
Against r18, the run of the previous version of this guide, three things
changed for the chip. The top's scan chains are within their limit (see
`Scan`_), the top's VDD drop is inside its share (see `IR drop`_), and every
output of the top has more hold than the sign-off asks (see `Port
budgets`_).

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r24 (the top's abstract LEF in the hand-off).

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

The figures are the same as in r18. The clock pins sit at the middle of the
lane row, where the root of the engine's clock trunk is, so the chip's clock
routes end at one point per clock. The sample pins span the middle half of
the lane row, so the broadcast reaches both ends of the row equally. The
estimate port sits under the memory cluster that serves it.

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
run r24. Figures are external delays in ps.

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

Both levels met every budget in r24, and their slack checks passed. The
tightest margins are in the table. The top's smallest setup margin, 10.1 ps
in w and mux, is on a path from lane 0's ``pk_lag_q`` into the arbiter,
inside the engine. The ECO stage of the layout takes spare hold buffers off
paths within 30 ps of setup slack, and in r24 it removed 493 of the 913 on
such paths.

Figures from run r24 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +10.1            +13.3           +42.3            +10.0
n         +214.8           +13.3           +354.2           +8.8
mux       +10.1            +13.3           +42.3            +13.5
shift     +208.6           +13.3           +411.3           +13.5
capture   +208.6           +13.3           +411.3           +13.5
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. Flat timing puts
the lanes' own netlists and parasitics in their place and times the whole
engine in every mode and corner. It passed in all twelve sessions.

Figures from run r24 (the flat timing logs,
``build/acq_top/flat/<mode>_<corner>.log``), in ps.

========= ========= ========= ========= ========= ========= =========
Mode      Setup, SS Setup, TT Setup, FF Hold, SS  Hold, TT  Hold, FF
========= ========= ========= ========= ========= ========= =========
w         +14.9     +195.3    +269.0    +41.2     +24.7     +13.3
n         +72.4     +373.6    +541.4    +41.2     +24.7     +13.3
shift     +72.4     +373.6    +541.4    +41.2     +24.7     +13.3
capture   +72.4     +373.6    +541.4    +41.2     +24.7     +13.3
========= ========= ========= ========= ========= ========= =========

The smallest setup margin is on the sample inputs in w at SS. The smallest
hold margins are on paths inside the engine, not at its ports.

**Hold at the outputs.** The top's sign-off and flat timing count an
output's hold from different registers. The sign-off takes a register of the
top near the top's mean clock arrival, which shares most of its clock path
with the output's own register. Flat timing takes a register near the mean
arrival of the whole engine, which is a lane register, later and sharing
only the root of the trunk, so it finds less hold on the same output. To
meet both, the layout's ECO stage gives every output 40 ps more hold than
the sign-off asks, and in r24 it added 239 hold buffers at 27 outputs for
this. For the chip this means that the outputs change later after the clock
edge than their bare budget needs. In the top's sign-off their smallest hold
margin is 77.6 ps at FF and 176.6 ps at SS (both on ``rpt_data[3]``),
against 13.3 ps on the top's inner paths. Setup is still met against the
budgets above, because the sign-off times the buffered outputs (their
smallest setup margin is 126.8 ps in w at SS), and the hand-off Liberty
views carry the extra delay in their clock-to-output arcs. The minimum
external delays stay 0 in the SDC, the hand-off SDC included.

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
arrival and the skew once for all modes (456.5 ps and 39.4 ps among
the top's registers), so its per-mode rows come from its mean arrivals at the
port registers.

Figures from run r24. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the top's
sign-off report, clocks check. Figures in ps.

================================================== ================ ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)    ``scan_clk``,
                                                                                     shift
================================================== ================ ================ ================
insertion, pin to the latest register, SS (c)      495.6            495.1            464.7
insertion, pin to the latest register, FF (c)      267.9            268.5            260.0
mean arrival in each lane, SS (c)                  450.9 to 454.6   457.9 to 462.4   451.3 to 458.4
arrival at the top's registers, SS (c)             407.0 to 495.6,  406.5 to 495.1,  373.1 to 461.7,
                                                   mean 423.4       mean 422.9       mean 389.4
skew in a lane, SS and FF (c)                      12.4, 8.7        12.4, 8.7        12.4, 8.7
skew across lanes and top, SS and FF (c)           88.6, 39.1       88.6, 39.1       91.6, 39.1
mean arrival at the port registers, SS (s)         433.2            434.7            405.1
mean arrival at the port registers, TT (s)         314.5            316.8            303.0
mean arrival at the port registers, FF (s)         247.4            250.0            244.6
spread of the port registers, SS (s)               16.0             16.0             15.8
worst clock slew, TT (s)                           29.7             29.7             29.7
================================================== ================ ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top. Every row of W and N is inside them, and the clock
check judges only those two modes. ``scan_clk`` is given for information.
The skew across lanes and top is set by the spread of the top's own tree. In
W at SS the top's registers span 407.0 to 495.6 ps, and those of every lane
lie inside that span (444.8 to 461.0 ps). The figure was 71.2 ps in r18 and
has been 88.6 ps since the tracker rework (r21), 11.4 ps inside the limit.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 433.2 ps in W and 434.7 ps in N at SS (the TT and FF rows above
give the other corners). A chip tree that balances both clocks to one
value spends their difference out of the port budgets, 1.6 ps at SS and at
most 2.6 ps at FF. The hand-off Liberty views carry the
engine's insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin, for each mode and corner, so a chip-level clock tree
can read it from them.

``pclk`` arrives at the APB port registers at a mean of 151.0 ps at SS,
with a spread of 2.5 ps (the top's sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r24 (the lane's sign-off report). Figures in ps.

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

The reset simulations of r24 saw ``rpt_valid``, ``est_rvalid``,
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

The mode-switch simulation of r24 switched W to N, back to W and to N again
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

Figures from run r24 (the scan stitching of each level).

=============== ================= ======================== ====================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ====================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16 (top)        1,986             16                       2,000 flops a chain
17 (top)        1,985             17                       2,000 flops a chain
=============== ================= ======================== ====================

Every chain is within its limit, and the floorplan check passed. The top has
3,971 scan flops, against 4,086 in r18, because the tracker now holds each
register at the width its range needs (the specification, section Scan and
clock gating).

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r24 shifted a pattern through every chain of
the placed netlists and saw it come out after exactly the chain's length
(1,800 or 1,799 shifts in the lanes, 1,986 and 1,985 in the top). It held
``acq_rst_n`` and ``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``,
``clk_n`` and ``pclk`` at 0. Its bad cases, a lane netlist with two chains
crossed and one with a flop's shift enable tied low, both gave wrong bits
as they should. The same shift on the routed netlists of r24's hand-off,
run after the release, passed with every chain at the same length, and the
same two faults in the routed lane failed.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r24 (the hand-off LEFs). The strap pitches are those of the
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
current of the whole engine in W (168.3 mW), each lane at the power of its
own run and the memories at their estimate.

Figures from run r24 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.25%,       ``input933``, near the lane's south       1%       pass
                    1.73 mV      pins (5.319, 1.35)
lane         VSS    0.24%,       ``clkbuf_leaf_76_u_clk_mux_clk_acq``, a   1%       pass
                    1.69 mV      buffer of the lane's tree (16.362, 2.7)
top          VDD    1.05%,       ``u_estimator.u_twiddle.u_macro``, the    2%       pass
                    7.38 mV      twiddle memory (46.195, 137.04)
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

Figures from run r24, in mW. W is from the top's sign-off report and N
from its separate power run in mode N. The memories' figures are estimates
(see `Memories`_).

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   168.3            150.6
eight lanes, at 11.16 each (the lane's run)     89.3             89.3
memories (estimate)                             61.9             49.7
top's own cells                                 17.2             11.6
top's own cells, clock tree                     2.7              1.9
top's own cells, registers                      5.0              3.3
top's own cells, logic                          9.5              6.4
one lane alone, total                           11.16            not measured in r24
one lane alone, clock tree                      1.82             not measured in r24
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure, 151.2 mW in
W and 139.0 mW in N, and each lane counts with the 11.16 mW of its own run.
The memories' line is that figure less the lanes. The lane's own run uses
the workload in W, so the lanes' line in N repeats their power in W and is
not a measurement in N. The workload's energy was 2,013 nJ in 11,955 ns in
W and 2,447 nJ in 16,242 ns in N. Power at SS and FF was not measured in
r24.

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

Figures from run r24 (the per-instance power lists), in mW at TT.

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
r24, from the lane and the top of that run. Each Liberty view is written in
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

The hand-off check of r24 passed for both levels, and its bad case, a
broken copy of the top's views, failed as it should. Every view loaded, the
SPEF left no connected net without wires, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF.

Figures from run r24 (the hand-off check's log).

============ ================ ============ ================ ==========
Level        Outline (um)     Signal pins  Netlist          SPEF nets
                                           instances
============ ================ ============ ================ ==========
``acq_lane`` 39.474 x 114.21  317          16,401           17,509
``acq_top``  450.0 x 150.0    355          58,591           51,674
============ ================ ============ ================ ==========

The check also times the top's W and N views as one cell in a small wrapper.
The slack there is taken at the port clock, without the engine's insertion
delay, so it is only reported and is not a margin for the chip.

After release 1.0 the hand-off gained an interface check, which r24 did not
run. It compares each level's abstract LEF, and the lane's view that the top
is built with, against tables written from the LEFs of release 1.0. The
outline, the obstructions and every pin's direction, layer and rectangles
must be unchanged, and no pin may be added, so a later build keeps the pins
that the neighbours are placed against. The LEFs of r24 pass it, and its bad
case (copies of the top's LEF with a pin moved, a pin on another layer, a
polygon, and a missing file) fails as it should.

Open limitations
================

The function misses of the frozen design are fixed: the gap close keeps the
report latency through any ``smp_valid`` gap, and the end marker is taken
from the turn between peaks. The specification, section Known limitations,
lists what stays open: the frequency field of a stepped word in N, and two
cases of a word that steps across a vector next to a gap.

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
* No run has generated scan test patterns. The release run shifted the
  chains of the placed netlists only. The chains of its routed netlists
  were shifted after the release, and the release run now does both. The
  equivalence check of the routed netlists holds ``scan_en`` and
  ``test_mode`` at 0, so the routed chains are shifted in simulation and
  timed in shift and capture, but not compared with the RTL.
* The mode-switch simulation runs the netlist without delays.
