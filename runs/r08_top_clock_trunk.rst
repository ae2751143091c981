r08: top placement again, clock trunks and the top's tree
=========================================================

The top was synthesised and placed again for the iterative CORDICs, with the
lane's views written from its second routing. Its two scan chains now hold
1,944 flip-flops each. Behind placement the top gets its clock trunks first,
then its own tree, then timing repair in every mode at SS and FF
(``make route-top``, stages in ``flow/top_route.mk``).

Power grid
----------

The first placement stopped at the supply check. It found the VSS pin of the
twiddle memory (``u_estimator.u_twiddle.u_macro/VSS``) unconnected, and the
connectivity check on VSS failed. The power check's messages are quoted in
the tools folder's log excerpts, section r08.

The twiddle memory is only 6 um tall. With the M6 straps at offset 2.0 um
and a pitch of 10.8 um, its VDD strap ran just below its lower edge and its
VSS strap across the edge itself, so the memory grid's M5 straps had no via
up to VSS. An offset of 4.7 um puts a whole VDD and VSS pair across the
memory, and every lane and memory now reaches the grid.

Placement
---------

With the views of the lane as routed a second time, placement met setup in
both modes::

    timing: mode w wns 55.6 tns 0.0 hold -7.1
    timing: mode n wns 402.9 tns 0.0 hold -7.1
    place: cells 38588 area 44402.0 um2 core 445.66 x 145.53 um utilization 68.5%

With the lane's earlier views the same placement had ended 118 ps short in
W on the arbiter's first comparisons (``pk_metric`` of lane 0 into
``greater_equal``), so the views must be the routed lane's before the top
is judged.

Trunks
------

``clk_w``, ``clk_n`` and ``scan_clk`` each get a trunk of buffers placed by
script (``flow/top_trunk.tcl``): a root at the pin, a centre buffer midway
between the lane row's halves, then a buffer for each half, each pair and
each lane, so that every lane is reached over the same wires. A first
version drove the halves straight from the root at the pin, which stands
13 um east of the row's middle; the lanes then spread by 29 ps. With the
centre buffer they agree within about 1 ps:

==========  =====================  =====================
Clock       SS at the lane pins    FF at the lane pins
==========  =====================  =====================
clk_w       190.1 to 190.7 ps      118.6 to 119.2 ps
clk_n       190.9 to 192.1 ps      119.4 to 120.5 ps
scan_clk    206.9 to 207.9 ps      133.5 to 134.3 ps
==========  =====================  =====================

The top's clock mux and the APB clock's mux each hang on a branch of their
own from the root.

Top tree and balance
--------------------

The memories' clock pins leave the net before the tree is built and join
the register tree's nearest leaf after it. The two clock gates of the
estimator are also taken off and moved next to the mux. Built as sinks of
the register tree, the gates had started their own trees at its leaves,
300 ps after the registers (1,300 registers at 800 to 850 ps, against 500
to 550 for the rest). With the gates at the mux's output and low-Vt tree
buffers the three trees end within 55 ps of one another, and a few
buffers ahead of the earlier ones even them out.

The lane's own latency (mean register arrival from its pin, at SS on the
routed lane) is 285 ps in W and N and 265 ps in shift. Each of the top's
branches is then padded to the lanes' arrival, and the muxes' own flops to
the engine's latency, as in the lane::

    balance: clk_w lanes 475.2 ps, u_clk_mux 422.1 ps
    balance: clk_w_trunk_u_clk_mux padded by 2 buffers, 51.3 ps of 53.1 ps
    balance: scan_clk_trunk_u_pclk_mux padded by 7 buffers, 152.5 ps of 157.6 ps
    balance: clk_w_mux_flops padded by 18 buffers, 322.8 ps of 323.5 ps

Repair then left every mode met, with 2,394 hold buffers, nearly all on the
1,128 lane inputs, where the lanes' early and late clock paths and 5% of
derate on some 470 ps of unshared clock cost about 50 ps::

    timing: repaired w_SS wns 28.0 tns 0.0 hold 27.5
    timing: repaired w_FF wns 252.4 tns 0.0 hold 15.0
    timing: repaired n_SS wns 337.6 tns 0.0 hold 27.5
    timing: repaired shift_FF wns 680.6 tns 0.0 hold 15.0

=============================  ===================  ==================
Figure                         gates at the leaves  gates at the root
=============================  ===================  ==================
top registers, mean at SS (W)  607 ps               458 ps
setup W at SS, before repair   -183 ps              -10.5 ps
hold W at SS, before repair    -287 ps              -73 ps
hold buffers                   2,595                2,394
=============================  ===================  ==================

The left column is the first tree, on the lane's earlier views and with
the muxes' flops on the root, whose synchroniser paths alone missed hold
by 287 ps.
