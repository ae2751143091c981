r02: lane floorplan and placement
=================================

The lane was floorplanned at 58% utilisation of its synthesised cell area
as a 1:3 rectangle with the short side south, every pin on the south edge
and supply pins on M5, then its flip-flops were swapped for scan flip-flops,
placed globally, stitched into two chains by location and placed in detail.

Figures from ``make place-lane`` (``timing_w.rpt`` and ``timing_n.rpt``)::

    timing: mode w wns 45.5 tns 0.0 hold -4.6
    timing: mode n wns 419.6 tns 0.0 hold -4.6
    place: cells 14288 area 2477.4 um2 core 37.31 x 112.05 um utilization 59.3%

==================  ===========================
Figure              Value
==================  ===========================
core                37.31 x 112.05 um
die                 39.47 x 114.21 um
placed cells        14,288 (3,600 scan flops)
utilisation         59.3% (target 58%)
scan chains         2 x 1,800 flip-flops
setup W / N         +45.5 / +419.6 ps
hold, ideal clocks  -4.6 ps
==================  ===========================

The closest path in W runs from the lag history into the cross products
(``u_lag.history_q[250]`` to ``u_lag.imag_cross[20]``). Hold is not repaired
before the clock tree. The floorplan check passes on this layout and fails,
as it must, on the committed bad case with ``smp_valid`` moved to the west
edge.

Not run here: clock tree, routing, and any check after them.
