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
from run r18, which built both levels from a fresh clone at commit ffcee59
and ran the whole sign-off and the project's own checks, unless a caption
names another run.

In r18 ``acq_lane`` signed off (SIGNOFF PASS) and ``acq_top`` did not
(SIGNOFF FAIL). The top failed on its static IR drop alone, where VDD reaches
2.31% against the top's 2% share (see `IR drop`_). Every other sign-off
check of the top passed. The project's own checks also passed, with two
exceptions. The floorplan check failed because the top's two scan chains
hold 2,043 flops each against a limit of 2,000 (see `Scan`_). The scan bad
case failed because its fault generator left 690 of the lane's scan flops on
no chain, so the chains could not be traced and the case never reached the
wrong bits it looks for. The generator was mended after the run, and r18
holds no result for the mended case.

Pins
====

Every pin of ``acq_top`` is on the south or the west edge, so the north and
east edges can face other blocks. The order within each group follows the
neighbour, because the deserializer and the equalizer are already placed.
The reasons are given in the specification, section Pins.

Figures from run r18 (the top's abstract LEF in the hand-off).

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

The clock pins sit at the middle of the lane row, where the root of the
engine's clock trunk is, so the chip's clock routes end at one point per
clock. The sample pins span the middle half of the lane row, so the
broadcast reaches both ends of the row equally. The estimate port sits under
the memory cluster that serves it.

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
run r18. Figures are external delays in ps.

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

Both levels met every budget in r18, and their slack checks passed. The
tightest margins are in the table.

Figures from run r18 (the sign-off reports of both levels), in ps.

========= ================ =============== ================ ===============
Mode      Top setup, SS    Top hold, FF    Lane setup, SS   Lane hold, FF
========= ================ =============== ================ ===============
w         +33.0            +14.1           +42.3            +10.0
n         +261.8           +14.1           +354.2           +8.8
mux       +33.0            +14.1           +42.3            +13.5
shift     +275.8           +14.1           +411.3           +13.5
capture   +275.8           +14.1           +411.3           +13.5
========= ================ =============== ================ ===============

The sign-off times the top with the lane's Liberty views. The flat timing of
r18, which puts the lanes' own netlists and parasitics in their place, also
passed. Its smallest margins are 6.3 ps of setup in w at SS and 2.0 ps of
hold in shift and capture at FF.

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
the skew, for W and N apart. The clock check gives every row per mode. The
sign-off run reports the latest arrival and the skew once for all modes
(460.8 ps and 34.5 ps among the top's registers, r18), so its per-mode rows
come from its mean arrivals at the port registers.

Figures from run r18. Rows marked (c) are from the clock check's log
(``build/acq_top/flat/clock_check.log``), rows marked (s) from the sign-off
report's clocks check. Figures in ps.

================================================== ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)
================================================== ================ ================
insertion, pin to the latest register, SS (c)      476.6            487.4
insertion, pin to the latest register, FF (c)      264.7            270.3
mean arrival in each lane, SS (c)                  443.6 to 448.8   458.7 to 465.1
arrival at the top's registers, SS (c)             405.4 to 476.6,  416.2 to 487.4,
                                                   mean 415.1       mean 425.9
skew in a lane, SS and FF (c)                      12.4, 8.7        12.4, 8.7
skew across lanes and top, SS and FF (c)           71.2, 39.8       71.2, 39.8
mean arrival at the port registers, SS (s)         424.7            439.7
mean arrival at the port registers, TT (s)         309.2            319.8
mean arrival at the port registers, FF (s)         243.9            252.4
spread of the port registers, SS (s)               10.4             10.4
worst clock slew, TT (s)                           29.1             29.1
================================================== ================ ================

The limits are 600 ps of insertion at SS, 80 ps of skew in a lane and 100 ps
across lanes and top, and every row is inside them. The skew across the
levels is set by the spread of the top's own tree.

**What the chip's tree must balance to.** The port budgets count from the
mean arrival at the port registers, so the chip must deliver the clock to
the deserializer's and the equalizer's registers that talk to the engine
with the same arrival as those registers. Measured from the engine's clock
pins, that is 424.7 ps in W and 439.7 ps in N at SS (the TT and FF rows
above give the other corners). A chip tree that balances both clocks to one
value spends the difference of up to 15.0 ps at SS out of the port budgets.
The hand-off Liberty views carry the engine's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin,
for each mode and corner, so a chip-level clock tree can read it from them.

``pclk`` arrives at the APB port registers at a mean of 145.1 ps at SS with
a spread of 1.7 ps, and ``scan_clk`` at the top's port registers at a mean of
397.2 ps at SS in shift (r18, sign-off report).

The lane alone, timed from its own pins, gives the figures below. They are
what the top's trunk adds to, and are not needed by the chip.

Figures from run r18 (the lane's sign-off report). Figures in ps.

================================================== ================ ================
Figure                                             W (``clk_w``)    N (``clk_n``)
================================================== ================ ================
mean arrival at the registers, SS                  296.8            295.5
mean arrival at the registers, FF                  161.5            160.6
spread of the port registers, SS                   6.7              6.6
skew among all registers, all modes together       40.0             40.0
latest arrival, SS, all modes together             329.0            329.0
================================================== ================ ================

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

The reset simulations of r18 saw ``rpt_valid``, ``est_rvalid``,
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

The mode-switch simulation of r18 switched W to N and back under traffic. It
found no ``clk_acq`` phase under 500 ps at any of the nine muxes, 6 to 7
old-clock edges after ``rate_sel`` moved, and a restart 13.8 to 13.9 cycles
after the switch from W to N and 18.7 cycles after the switch from N to W.
The simulation runs the netlist without delays.

Scan
====

Scan is full, with 18 chains on the top's pins. Lane ``p`` has chains ``2p``
and ``2p+1``, and the top has chains 16 and 17. Every flop is a scan cell
except the synchronisers and the flops of the clock muxes (15 in a lane and
61 in the top, r18). Each stage of a chain inverts, because the scan cell has
only an inverted output.

Figures from run r18, from the scan stitching.

=============== ================= ======================== ==========================
Chains          Flops             Scan-in, scan-out bits   Limit
=============== ================= ======================== ==========================
0 to 15 (lanes) 1,800 on ``2p``,  ``2p``, ``2p+1``         2,000 flops a chain
                1,799 on ``2p+1``
16, 17 (top)    2,043 each        16, 17                   2,000 flops a chain,
                                                           exceeded
=============== ================= ======================== ==========================

The top's 4,086 scan flops do not fit in two chains of 2,000, so both top
chains are over the limit and the floorplan check of r18 failed on them.

``test_mode`` is static. At 1 it puts ``scan_clk`` on every register, the
APB side included, through the test input of each clock mux and of the
``pclk`` mux. ``scan_en`` at 1 shifts the chains and opens every clock gate.
Shift is ``test_mode`` 1 and ``scan_en`` 1, and capture is ``test_mode`` 1
and ``scan_en`` 0. Both use ``scan_clk`` as the only clock, at up to
100 MHz, and both are timed in sign-off (the shift and capture rows of the
slack table). Every ``scan_out`` is held at 0 while ``test_mode`` is 0.

The scan shift simulation of r18 shifted a pattern through every chain and
saw it come out after exactly the chain's length (1,800 or 1,799 shifts in
the lanes, 2,043 in the top). It held ``acq_rst_n`` and
``presetn`` at 1, ``rate_sel`` at 0, and ``clk_w``, ``clk_n`` and ``pclk`` at
0.

Supplies and layers
===================

The engine has one supply pair, VDD and VSS, with no power domains, switches
or level shifters. It is built in ASAP7 and signed off at SS (0.63 V,
100 C), TT and FF.

Figures from run r18. The strap pitches are those of the flow's grid
scripts. The top's M5 straps stood every 10.8 um in r18 and stand every
5.4 um since r19, against the drop that r18 found.

============ =============== ================= =========================================
Level        Routing layers  Signal pins       Supply pins and grid
============ =============== ================= =========================================
``acq_top``  M2 to M7,       M5 south,         82 shapes each of VDD and VSS on M7. M1
             obstructed M1   M4 west           and M2 rails, M5, M6 and M7 straps every
             to M7                             5.4 um over the whole die (M5 10.8 um
                                               in r18)
``acq_lane`` M2 to M5,       M5 south          7 shapes each of VDD and VSS on M5. M1
             obstructed M1                     and M2 rails, M5 straps every 5.4 um
             to M5
============ =============== ================= =========================================

The chip connects its grid to the engine's M7 straps and can route over the
engine on M8 and M9 only.

IR drop
-------

The 3% static IR-drop limit of each rail is shared between the levels,
because a lane's cell sees the drop in the top's grid at the lane's M5 pins
plus the drop inside the lane. The lane gets 1% and the top 2%. Both checks
take ideal supplies at the level's own pins, so the drop in the chip's grid
up to the engine's M7 pins is in neither figure.

Figures from run r18 (the IR check of each level's sign-off report).

============ ====== ============ ========================================= ======== ========
Level        Rail   Worst drop   Where (um)                                Limit    Result
============ ====== ============ ========================================= ======== ========
lane         VDD    0.25%,       ``input933``, near the lane's south       1%       pass
                    1.73 mV      pins (5.319, 1.35)
lane         VSS    0.24%,       ``clkbuf_leaf_76_u_clk_mux_clk_acq``, a   1%       pass
                    1.69 mV      buffer of the lane's tree (16.362, 2.7)
top          VDD    2.31%,       ``clkbuf_2_0_0__05955_``, beside the      2%       fail
                    16.2 mV      register files (48.978, 94.77)
top          VSS    1.60%,       ``u_data0_clock19248``, beside            2%       pass
                    11.2 mV      ``u_data0`` (48.978, 30.24)
sum          VDD    2.56%                                                  3%       pass
sum          VSS    1.84%                                                  3%       pass
============ ====== ============ ========================================= ======== ========

The top's VDD drop exceeds its 2% share by 0.31% of the rail, and this is
the one check that kept ``acq_top`` from signing off in r18. The sum per
rail still stays inside the 3% limit. It adds the two worst points of that
rail, which lie far apart (the lanes are in the east, the top's worst points
are in the west), so it is an upper bound. It leaves 0.44% of VDD and 1.16%
of VSS. The top's figures rest on the memories' current, which is an
estimate (see `Memories`_).

Power
=====

Power comes from the sustained workload of the sign-off bench, in which
every preamble word is reported and estimates are made and read after the
tables are loaded. It is computed at TT with the activity of a simulation
without cell delays, so glitch power is left out.

Figures from run r18, in mW. W is from the top's sign-off report and N
from its separate power run in mode N.

=============================================== ================ ====================
Part                                            W                N
=============================================== ================ ====================
engine, total                                   168.1            150.5
eight lanes, at 11.16 each (the lane's run)     89.3             89.3
memories                                        61.9             49.7
top's own cells                                 17.0             11.4
top's own cells, clock tree                     2.7              1.9
top's own cells, registers                      5.1              3.4
top's own cells, logic                          9.2              6.2
one lane alone, total                           11.16            not measured in r18
one lane alone, clock tree                      1.82             not measured in r18
=============================================== ================ ====================

Each report gives the blocks (lanes and memories) as one figure, 151.2 mW in
W and 139.0 mW in N, and each lane counts with the 11.16 mW of its own run.
The memories' line is that figure less the lanes. The lane's own run uses
the workload in W, so the lanes' line in N repeats their power in W and is
not a measurement in N. The workload's energy was 2,010 nJ in 11,955 ns in
W and 2,444 nJ in 16,242 ns in N. Power at SS and FF has not been measured.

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
* The top's IR drop, whose worst point is beside the register files.
* DRC and LVS, which cannot look inside the memories' empty cells.

The sign-off's figure for the memories' power (61.9 mW in W and 49.7 mW in
N, r18) is above the plan's 28.5 mW, and no run splits it by macro. The
empty cells must be replaced by the real macros' layout, and the engine
timed again with their views.

Hand-off views
==============

``make handoff`` writes ``build/handoff/acq_lane`` and
``build/handoff/acq_top``. The views below were written by the build of
r18, from the lane and the top of that run. Note that the top's views come
from a layout that did not sign off, because of its VDD drop (see
`IR drop`_). Each Liberty view is
written in a session of its own for one mode and corner, and the SDC and
Liberty views are written without the ports' driving cell, which would
otherwise count into every arc.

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
logs of each view's session are kept beside it. The hand-off check of r18
passed for both levels. Every view loaded, every Liberty view kept the arcs
the check requires, and each GDS matched its LEF (39.474 x 114.21 um for
``acq_lane`` and 450.0 x 150.0 um for ``acq_top``).

Open limitations
================

The function misses of the frozen design are fixed: the gap close keeps the
report latency through any ``smp_valid`` gap, and the end marker is taken
from the turn between peaks. The specification, section Known limitations,
lists what stays open: the frequency field of a stepped word in N, and two
cases of a word that steps across a vector next to a gap.

For the chip, these are also open:

* The top's static IR drop on VDD is 2.31% against its 2% share, so
  ``acq_top`` did not sign off in r18 (see `IR drop`_).
* The top's two scan chains hold 2,043 flops each, over the plan's 2,000.
  The end-marker change added 206 flops to the tracker, and the top now has
  4,086 scan flops for its two chains (run r18).
* Power at SS and FF has not been measured.
* Every timing, power and IR figure that rests on the memories is an
  estimate (see `Memories`_).
* The lane's own skew is reported once for all modes.
* Hold at FF has the smallest margins (see `Port budgets`_), with 5% OCV
  and 10 ps of hold uncertainty. Any variation that the chip adds at the
  engine's clock pins beyond that is not covered.
* No run has generated scan test patterns, and the mode-switch simulation
  runs without delays.
