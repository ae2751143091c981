r17: both levels on the gap close and the new end marker
=========================================================

The gap close (g2) and the end marker from the turn between peaks (f3) were
merged, the cases regenerated from the merged model (no file changed) and
both benches run: top 18 of 18, lane 17 of 17. Both levels were then built
again from synthesis in a build folder of their own.

The lane routed with the same die (39.474 x 114.21 um) and met timing in
the flow::

    timing: routed w_SS wns 34.6 tns 0.0 hold 33.1
    timing: routed w_FF wns 263.0 tns 0.0 hold 12.2

The first top missed setup in W at every stage behind the clock tree. The
worst path ran from the scheduler's queue read pointer through the 4:1
select of the new drop tag into the load of both CORDICs, which the tag
now gates::

    timing: repaired w_SS wns -42.6 tns -542.4 hold 36.4     (clock tree)
    timing: repaired w_SS wns -66.1 tns -2452.9 hold 36.8    (global route)
    timing: eco w_SS wns -47.7 tns -1871.6 hold 40.6

    u_control.u_scheduler.read_pointer[1] -> u_control.u_phase.x[15]   -45.9 ps (routed)

The tag of the head entry now has a register of its own in the scheduler,
loaded with the entry that the read pointer will point at (or with the tag
being written there). It holds the same value as the select did in every
cycle, so the top bench passed unchanged (18 of 18). The second top met
timing at every stage::

    timing: repaired w_SS wns 16.0 tns 0.0 hold 41.7     (clock tree)
    timing: repaired w_SS wns 16.7 tns 0.0 hold 44.2     (global route)
    timing: routed w_SS wns 29.8 tns 0.0 hold 45.1
    timing: routed w_FF wns 273.9 tns 0.0 hold 14.1

The sign-off command's slack check on that layout (``--only
corners,slack``) then failed in mode mux only::

    fail setup/mux/SS: -0.046343 ns (at least 0), u_lane7/clk_sel_w to
    u_control.gen_select_sync[7].u_sync_w.u_first/D; 1 of 10146 endpoints miss

In mux every lane's two mux enables are bounded at one ``clk_w`` period
from the lane's clock pin to the control's synchronisers. The lane's own
clock-to-output takes 550 ps of it, and no stage of the flow read mode mux,
so nothing buffered the 380 um from lane 7 to the control for it. The ECO
stage now reads mode mux as well. It found the path, repaired it and
routed 89 nets again with no router violation::

    timing: eco_start mux_SS wns -65.1 tns -81.1 hold 45.1
    timing: eco mux_SS wns 19.7 tns 0.0 hold 45.1
    timing: eco w_SS wns 29.8 tns 0.0 hold 45.1

The slack check on the repaired layout passed: setup +33.0 ps and hold
+14.1 ps, 105 of 105 items.

========================  ==============  ===============  ==============
Top, W at SS              first build     tag registered   with mux ECO
========================  ==============  ===============  ==============
flow, after ECO           -47.7 ps        +29.8 ps         +29.8 ps
flow, mode mux            not read        not read         +19.7 ps
sign-off slack            n.r.            -46.3 ps (mux)   +33.0 ps
hold at FF (flow)         +40.6 ps        +14.1 ps         +14.3 ps
========================  ==============  ===============  ==============

Flat timing and the clock check ran on the layout before the mux ECO (89
nets differ): every mode and corner met, the tightest being setup +6.3 ps
in W at SS and hold +2.0 ps in shift at FF. The clock check gave 12.4 ps in
a lane, 71.2 ps across lanes and top, and an insertion of 476.6 ps in W and
487.4 ps in N at SS. The whole sign-off runs, with flat timing and the
clock check on the final layout, are in the release run (r18).

A first ``make signoff`` from a fresh clone was started on the layout
without the mux ECO and stopped once the slack check above had
failed, 27 minutes into the lane's sign-off run. Every lane check that had
finished by then had passed; that run is not a record of its own.
