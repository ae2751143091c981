r23: hold margin at the top's outputs, against flat timing's reference
======================================================================

On r22's layout flat timing missed hold in shift at SS on three estimate
outputs, the worst ``est_rdata[1]`` at -2.4 ps. We ran the flat script on
that layout for every other mode and corner, one session each, to see how far
the miss reached::

    flat: capture SS setup 72.1 tns 0.0 hold -2.4 ps
    flat: shift TT setup 373.4 tns 0.0 hold -0.5 ps
    flat: n FF setup 541.2 tns 0.0 hold 2.3 ps
    flat: shift FF setup 541.2 tns 0.0 hold 0.1 ps

In every mode and corner the outputs of the estimate port were the weakest
hold paths. Their registers hang on an early leaf of the top's tree (355 ps
at SS in shift, against about 420 ps for the top's reference register).

Cause
-----

Both checks count an output's hold from a register near the mean clock
arrival. In the top's sign-off that register is in the top and shares the
tree down to its third level with the output's register, so 48.7 ps of
common path comes back as pessimism credit. In flat timing it is a lane
register at 480.7 ps, which shares only the trunk's root (7.2 ps of credit).
The same port then had +109.0 ps at the top and -2.4 ps flat in shift at SS.
At FF the gap is about 31 ps (the outputs' worst in N: +32.9 ps at the top,
+2.3 ps flat). The top's own repair sees only the first figure, so it never
padded these outputs.

Fix
---

The SDC takes a hold margin for every output from ``OUTPUT_HOLD_MARGIN``,
which only the ECO stage sets (``ECO_OUTPUT_HOLD_MARGIN`` = 40 ps). Unset, as
in sign-off and in flat timing, the outputs' minimum delay stays 0. The
margin is sized at FF, where the outputs are shortest, at about 10 ps over the
gap there. A buffer that adds it at FF adds about twice that at SS. The ECO
ran on r22's routed database (``10_detail_route.odb`` of the same netlist as
r21).

=========================  ==============  ==============
Top                        r22 ECO         r23 ECO
=========================  ==============  ==============
hold buffers removed       493             493
hold buffers added         n.r.            239, at 27
                                           outputs
nets routed again          883             1,223
router violations          0               0
flow W setup at SS         +9.7 ps         +10.1 ps
flow mux setup at SS       +9.6 ps         +10.0 ps
flow hold at FF            +14.1 ps        +14.1 ps
flat W setup at SS         +14.5 ps        +14.9 ps
flat N setup at SS         +72.1 ps        +72.4 ps
flat hold at SS            -2.4 ps         +41.2 ps
flat hold at TT            -0.5 ps         +24.7 ps
flat hold at FF            +0.1 ps         +13.3 ps
=========================  ==============  ==============

The flow's hold figure after this ECO includes the margin at the outputs.
Flat timing passed in all twelve sessions (w, n, shift and capture at SS, TT
and FF)::

    flat: w SS setup 14.9 tns 0.0 hold 41.2 ps
    flat: shift SS setup 72.4 tns 0.0 hold 41.2 ps
    flat: w TT setup 195.3 tns 0.0 hold 24.7 ps
    flat: w FF setup 269.0 tns 0.0 hold 13.3 ps

Not run on this layout: the sign-off command, the clock check and the
hand-off views. The release run r24 rebuilds both levels from a clean clone
of the commit that holds this change.
