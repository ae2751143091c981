r31: make signoff from a fresh clone, release 1.2
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, end to end, in a fresh
clone of commit d933103 with an empty ``build/`` link. That commit holds the
lane's input budget, the top's placement at density 0.65 with wires
estimated at M5, the synthesis at the tool's default draw, the memories
clocked ahead of the registers, the balance of the top's tree on global routes
and in the ECO, and the ECO's hold removal (r29, r30). The whole run took
6,697 s, the top's sign-off run 4,832 s of it. ``--record`` renewed
``runs/signoff.csv``.

Both levels signed off, and every own check passed::

    lane-layout        pass      98 s
    top-layout         pass    1536 s
    lane               pass    1767 s
    flat-timing        pass     277 s
    clock-check        pass     206 s
    cell-mix           pass       9 s
    cell-mix-bad       pass       2 s
    check-floorplan    pass      21 s
    handoff            pass     111 s
    handoff-check      pass      42 s
    handoff-check-bad  pass      21 s
    interface-check    pass       1 s
    interface-check-bad pass       0 s
    sims               pass      48 s
    sims-bad           pass      40 s
    power-n            pass     407 s
    top                pass    4832 s
    total              pass    6697 s

    SIGNOFF PASS acq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood in a folder without the locked files beside it, so the
sign-off found nothing to compare and the lock check had nothing to judge at
either level (r28's clone had them, hence 27 and 29 checks passed there).
``signoff run --only lock`` on the same files in the working checkout passed
at both levels (3 of 3 items each), and CI runs it on every landing.

The lane synthesized to the same netlist file as in releases 1.0 and 1.1, and
the top to 27,598 cells at draw 0 (26,659 at draw 2 in r28). The top's ECO
balanced the clocks once more (gaps of -2.7, -1.1, -1.2 and +1.2 ps left),
removed 1,610 of 3,430 hold buffers in seven passes and repaired in one round,
with the flow's W setup at +14.1 ps and hold at +9.8 ps at FF.

Slack
-----

Sign-off's worst slack of each mode, setup at SS and hold at FF, in ps:

=========  ==========  ==========  ==========  ==========
Mode       Lane setup  Lane hold   Top setup   Top hold
=========  ==========  ==========  ==========  ==========
w          +42.3       +9.9        +27.6       +9.1
n          +369.1      +9.3        +250.0      +9.1
mux        +42.3       +10.2       +27.6       +9.1
shift      +414.8      +10.2       +243.7      +9.1
capture    +414.8      +10.2       +243.7      +9.1
=========  ==========  ==========  ==========  ==========

The top's W setup is on ``u_control.u_frequency.y[17]``, from
``u_control.u_arbiter.winner_ca_i[15]``, the frequency unit's start. Flat
timing, with the lanes' netlists and wires in place of their views, passed in
every mode and corner::

    flat: w SS setup 24.5 tns 0.0 hold 33.2 ps
    flat: n SS setup 162.0 tns 0.0 hold 33.2 ps
    flat: w TT setup 200.8 tns 0.0 hold 18.9 ps
    flat: w FF setup 265.5 tns 0.0 hold 10.1 ps
    flat: n FF setup 547.5 tns 0.0 hold 10.2 ps
    flat: shift FF setup 556.5 tns 0.0 hold 2.5 ps

Shift and capture gave N's setup at SS and TT. The thinnest hold, +2.5 ps in
shift and capture at FF, is on the sample input ``smp_data[4]`` into its
ingress register, whose budget flat timing counts from a lane register near
the engine's mean arrival, through two repair buffers and one hold buffer.

Clocks
------

From the clock check, in ps:

================================  ===========  ===========  ======================
Figure                            W            N            ``scan_clk`` (shift)
================================  ===========  ===========  ======================
insertion at SS                   482.2        486.2        483.1
insertion at FF                   270.9        273.6        282.2
skew in a lane, SS                12.8         12.8         12.8
top's registers at SS             448.1 to     452.1 to     449.0 to 483.1
                                  482.2        486.2
memories' clock pins at SS        429.5 to     433.6 to     430.4 to 470.8
                                  469.9        474.0
skew across lanes and top, SS     52.7         52.7         52.7
skew across lanes and top, FF     25.9         25.9         33.6
================================  ===========  ===========  ======================

The limits are 600 ps of insertion at SS, 80 ps in a lane and 100 ps across
lanes and top. ``scan_clk`` is checked for information only. The top's own
registers spread by 34.1 ps at SS in W and N, within the release's target of
50 ps, and their mean (460.3 ps in W) lies among the lanes' (454.2 to 457.6
ps). The memories are the deliberate offset of the specification, section
The top's tree.

IR drop and power
-----------------

=====  ==================  ==================  ===========
Rail   Lane (limit 1%)     Top (limit 2%)      Sum (3%)
=====  ==================  ==================  ===========
VDD    0.24%, 1.69 mV      1.58%, 11.0 mV      1.82%
VSS    0.23%, 1.58 mV      1.40%, 9.82 mV      1.63%
=====  ==================  ==================  ===========

The top's VDD drop rose from 1.05% (r28) to 1.58%, at a cell in the west part
beside the memories (49.7, 92.6 um). The placement there is denser than in r28
(density 0.65 against 0.45), which we take to be the cause, though no run
checked it.

Power at TT on the sustained workload is 167.6 mW in W (sign-off) and
149.9 mW in N (the power-n step), against 168.0 and 150.4 mW in r28. The
memories' power comes from their Liberty view, so both totals are estimates.

Added cells
-----------

``make added-cells`` on the routed levels, against r28 (r29):

==============================  ========  ========  ========  ========
Kind                            Lane r28  Lane r31  Top r28   Top r31
==============================  ========  ========  ========  ========
hold buffers                    741       441       5,585     2,388
repair buffers                  525       553       12,842    11,565
port buffers                    313       313       249       232
remapped logic                  118       124       3,870     5,609
clock buffers                   167       167       321       368
placed, no fill                 16,401    16,172    58,398    55,735
==============================  ========  ========  ========  ========

The engine holds 5,916 hold buffers (11,513 in r28) and 185,111 placed
instances (189,606). No hold buffer stands on a path into a lane's pin. The
longest chains from input ports are 7 buffers on the sample inputs (11 in
r28) and 5 on APB and estimate inputs.

Function and size
-----------------

The bench gave a report latency of 21 cycles where no gap follows a word and
23 at most over every bench case, and an estimate latency of 2,654 cycles, as
in r28, since no RTL changed. Mutants: lane 30 of 30 and 20 of 20, top 28 of
30 and 19 of 20, the draw and survivors of r28. Coverage: lane 100% of lines
and branches, top 99.1% and 99.0%. Outline goals: lane 4,508.3 um2 (goal
4,510), top 67,500 um2 (goal 67,500). The top's two scan chains hold 1,982
flops each, and the shift of the routed netlists passed at both levels. The
interface check found both levels' LEFs as in release 1.0, and failed on each
broken copy. The hand-off views of both levels were written and read back,
and the check failed as it must on the broken copy. The mode-switch
simulation saw no pulse under 500 ps and restarts after 13.8 to 18.7 cycles.

Against the targets of release 1.2
----------------------------------

========================================  ==============  ====================
Target                                    Limit           r31
========================================  ==============  ====================
top setup in W at SS, sign-off            at least +25    +27.6 ps
flat timing, W at SS                      at least +20    +24.5 ps
top's registers, spread at SS, W and N    at most 50 ps   34.1 ps
hold buffers, top                         at most 2,000   2,388, missed
hold buffers, engine                      at most 5,000   5,916, missed
hold buffers in series from an input      at most 3       7, missed
repair buffers, top                       at most 9,000   11,565, missed
power at TT, W and N                      168.0, 150.4    167.6, 149.9 mW
========================================  ==============  ====================

The top was synthesized at the tool's default draw. W after placement at
draw 2 with the same settings was 43.0 ps short (r30), where draw 0 met it,
so W's margin still rests on the draw, in the frequency unit's start cycle.
The misses stand in ``signoff/pending`` with their causes and the attempts of
r30. The mean arrival at the top's port registers is now 472.1 ps in W and
476.0 ps in N at SS (429.7 and 452.1 ps in r28), so the chip's tree can
balance both clocks to one value with 3.9 ps between them.

Not checked
-----------

Power was measured at TT only. The memories have a typical-only view and no
layout, so every figure through them is an estimate. No scan test patterns
were generated. The removal of a pad by the clocks' balance, which no gap of
this run called for, ran in no run.
