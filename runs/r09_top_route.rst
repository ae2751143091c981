r09: top global and detailed routing, fill and GDS
==================================================

The top of r08 was routed on M2 to M7 with the memories and the lanes as
blocks, filled, and streamed to GDS with the lane's own GDS merged in and
the memories left as empty cells. Each stage keeps the SS and FF libraries
and the views of both lanes' corners loaded, with a scene for each of the
modes w, n and shift, so that setup and hold are repaired in every mode.

Global route
------------

The first global route kept a quarter of each layer for the detailed router,
as the lane does. It left 162 gcell edges over capacity, all in the strip
under the lanes, where the broadcast buses, the lanes' outputs and the
trunks run east and west on M2, M4 and M6. Over all layers the congestion
table gave a demand of 932,108 against 5,566,588 of resource (16.74%), and
overflows of 3 at most horizontally, 1 at most vertically and 162 in total.

The tightest area, near x = 232 um and y = 21 um, needed 110% of what
detailed routing can fill, and 0.9% of the die was above 100%.

The electrical repair that followed on the routes then inserted 12,227
buffers in 11,075 nets that run into or over the lanes and memories, against
crosstalk, though no slew, load or fanout limit asked for it. It had found
5,951 such nets that it judged to need sharper edges.

The router's messages on both are quoted in the tools folder's log
excerpts, section r09.

The global-route stage now repairs timing alone (the electrical repair at
the clock tree stage stays), and keeps 15% of each layer free. The first
route then left 3 edges over capacity, the repairs' reroutes a few dozen
edges at 1 or 2 tracks over, in the same strip. The detailed router
cleared them.

Setup in W came out 75 ps short on the routes, mostly on the arbiter's
first cycle from lane 0, the farthest lane, into ``winner_lag_i``, and on
``scan_in[10]`` to lane 5, which crosses the die on its 10% budget. The
first repair met setup on its own estimates, but the repaired nets and 914
hold buffers came out longer once routed. A second round on the rerouted
nets closed it::

    timing: rerouted w_SS wns -74.6 tns -2038.7 hold 26.8
    timing: repaired w_SS wns 15.9 tns 0.0 hold 26.8
    timing: repaired w_FF wns 252.0 tns 0.0 hold 15.0
    timing: repaired n_SS wns 155.1 tns 0.0 hold 26.8

Detailed route
--------------

The router ended with no violation and 479,180 vias, and the check after fill
found none. Its closing lines are quoted in the tools folder's log excerpts,
section r09.

Flow figures on extracted wires, in ps:

=======  ===============  ===============
Mode     SS setup / hold  FF setup / hold
=======  ===============  ===============
w        +33.2 / +24.9    +259.5 / +11.7
n        +203.0 / +24.9   +541.5 / +10.8
shift    +203.0 / +24.9   +611.0 / +12.7
=======  ===============  ===============

==============================  =============  ==============
Figure                          first groute   final
==============================  =============  ==============
overflow after global route     162            3, then 0 (1)
buffers of the routes' repair   12,227         none
setup W at SS on the routes     -91.5 ps       +15.9 ps
router violations               n.r.           0
design area                     n.r.           45,248 um2
==============================  =============  ==============

(1) The detailed router cleared the few edges that the reroutes of the
repairs left over.

The GDS merge found a layout for every cell and the lane, and left the
three memory masters empty::

    def2gds: build/acq_top/layout/11_merged.gds, 379 cells, top acq_top,
    left empty: fakeram7_64x28 fakeram_256x64 fakeregfile_64x64

Hold at FF ends 3 to 4 ps under the 15 ps margin on extracted wires, and
the flow repairs nothing after detailed routing.

The synthesis behind this layout, with the iterative CORDICs and the
arbiter's split comparisons, gave 24,229 cells with the lanes and memories
counted as one cell each, 4,010 of them registers, and missed the 1 ns clock
by 53 ps on its estimate of the layout. The top's own logic is therefore
24,213 cells against the plan's 17,000. The synthesis tool's message is
quoted in the tools folder's log excerpts, section r09.
