r10: sign-off of the routed top, flat timing and the clock check
================================================================

The routed top of r09 went through the sign-off's layout and timing checks
(``--only slack,clocks,electrical,sdc,constrained,exceptions,placement,
routing,macros,grid``). The lane is read as its views, so sign-off times
the top alone. Flat timing across both levels and the clock check are the
project's own runs (``make flat-timing`` and ``make clock-check`` with
``DESIGN_CONFIG=flow/acq_top.mk``), on the routed netlists and an SPEF of
each level, the lane's read once for each instance.

First run
---------

Eight of the ten checks passed. Slack in ps, from sign-off's own
extraction:

=======  ==============  ==============  =============
Mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  =============
w        +40.2 / +23.9   +202.8 / +17.1  +264.4 / +7.4
n        +237.8 / +23.9  +484.8 / +17.1  +546.4 / +6.1
shift    +260.2 / +23.9  +487.2 / +17.1  +620.5 / +9.2
=======  ==============  ==============  =============

Two checks failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between:
    scan_out[16], scan_out[17]
    fail slew/w/TT: 100.27 ps (at most 60),
    u_estimator.u_capture.sample_mask[2]$_DFF_P_/CLK; 64 of 4010 pins over

The top's scan outputs come from the AND gates that hold them at 0 outside
test mode. Mode w holds them constant, so ``buffer_ports`` passed them by.
They now get a buffer inserted explicitly, as the held inputs do.

The slow clock edges were at the register tree's leaves that also carry
the memories' clock pins, some 25 fF each on top of 20 registers. Each
memory now hangs on its leaf through a buffer of its own.

Flat timing and clock check
---------------------------

Flat timing needs the lanes' muxes held by case analysis. The SDC stops
the unused clock with ``set_sense`` at each lane's clock pins, and in a
flat netlist those are a module's pins, where it does not act. The timing
run warns of it at every lane's clock pins (quoted in the tools folder's log
excerpts, section r10). Without that, the lanes' registers took both clocks in either mode, and
mode n read -302 ps. ``scripts/flat_timing.tcl`` and
``scripts/clock_check.tcl`` set the lanes' gate enables as the lane's own
constraints do. Both stop at once on a missing input, with their own
messages::

    flat: LANE_SPEF is missing or unreadable: build/top/no_such_lane.spef
    clock: LANE_SPEF is missing or unreadable

The whole lines, with the script and line that the timing run puts in front,
are quoted in the tools folder's log excerpts, section r10.

Flat timing of the first layout, in ps::

    flat: w SS setup -233.5 ...   (lanes' muxes free, discarded)
    flat: n SS setup -40.5 tns -80.2 hold 13.8 ps
    flat: shift SS setup -40.5 tns -80.2 hold -3.7 ps
    flat: w FF setup 255.0 tns 0.0 hold 8.2 ps
    flat: n FF setup 501.3 tns 0.0 hold 4.1 ps
    flat: shift FF setup 501.3 tns 0.0 hold 1.7 ps

The setup misses in flat timing are ``acq_rst_n`` from its west pin to the
request synchroniser of lane 7, at the east end of the row, against the
1 ns bound of the asynchronous inputs. The top's timing ends that path at
the lane's pin, where the lane's view has no part of the bound, so neither
level sees the whole wire.

Clock check on the first layout (clk_acq, registers behind the muxes):

=====  ===========  =============  ============  =========
Scene  Lane skew    Top spread     Across        Insertion
=====  ===========  =============  ============  =========
w SS   10.0 ps      53.6 ps        57.7 ps       456.1 ps
w FF   9.8 ps       32.3 ps        32.3 ps       256.5 ps
n SS   10.0 ps      53.6 ps        63.9 ps       464.5 ps
=====  ===========  =============  ============  =========

Limits: 80 ps within a lane, 100 ps across the lanes and the top, 600 ps
of insertion at SS.

Final layout
------------

With the scan outputs buffered and the memories on buffers of their own,
the whole flow ran again from the trunks. All ten checks passed (verdict
PARTIAL, since the run leaves the other checks out). Slack in ps:

=======  ==============  ==============  =============
Mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  =============
w        +43.6 / +36.7   +227.9 / +17.7  +281.4 / +5.6
n        +320.0 / +34.7  n.r.            +563.4 / +4.3
shift    +315.5 / +41.8  n.r.            +646.0 / +6.9
=======  ==============  ==============  =============

Sign-off's figures: clock latency 458 ps, skew 41.8 ps among the top's
own registers, clock slew 28 ps, 43,412 placed cells, 69.9% utilisation,
no router violation.

Flat timing and the clock check on the same layout did not pass::

    flat: w SS setup -118.5 tns -2526.4 hold 11.5 ps
    flat: n SS setup 96.1 tns 0.0 hold 8.3 ps
    flat: shift SS setup 96.1 tns 0.0 hold -46.3 ps
    flat: w FF setup 300.6 tns 0.0 hold -12.1 ps
    flat: n FF setup 587.9 tns 0.0 hold -14.0 ps
    flat: shift FF setup 587.9 tns 0.0 hold -44.9 ps
    clock: w_SS top       3815 registers  359.4 to  443.9 ps, mean  392.0, skew  84.5 ok
    clock: w_SS across lanes and top skew 100.2 ps (limit 100) FAIL
    clock: w_SS insertion 459.6 ps (limit 600 at SS) ok

The trunks are balanced on the placement's estimated wires, against the
lane's latency from its extracted wires. On extracted wires the top's
registers come 60 ps before the lanes' (392 against 452 ps in W at SS),
and the estimator's gated branch some 70 ps before the register tree, so
the worst flat setup path (``u_twiddle_lookup.cosine`` into the per-bin
multiplier) and the output hold checks, whose budgets count from the mean
of all registers, lanes included, fail there. The first layout, with the
memories straight on the leaves, read 57.7 ps across at W SS and passed
the clock check. Padding the branches again on extracted wires after
routing, or balancing on the global routes, is still to be done.

Not checked: the whole sign-off run (bench, equivalence, DRC, LVS, power
and IR among them), and the checks with the lane views' TT corner in
modes n and shift, which the run does not report by mode.
