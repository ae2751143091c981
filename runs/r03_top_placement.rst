r03: top floorplan and placement
================================

The top was floorplanned at 450 x 150 um with the eight lanes in one row in
the east part, 8.05 um apart, their south edges 25.92 um above the die's,
and the eight memories in two columns in the west part, mirrored so that
their pins face the logic. The lane stands in as a macro with a LEF and a
Liberty view for each corner, written from the placed lane of r02, one
session per corner and without the ports' driving cell.

::

    timing: mode w wns 2.2 tns 0.0 hold -7.0
    timing: mode n wns 208.2 tns 0.0 hold -7.0
    place: cells 41426 area 44775.6 um2 core 445.66 x 145.53 um utilization 69.0%

The closest paths in W run from the lanes' ``pk_metric`` pins into the
arbiter's first comparisons, which sit right behind the pins. A first
timing-driven placement left the CORDIC at -31 ps and kept about 16,000
buffers; plain global placement left 13,815 buffers, mostly on the 1,024
broadcast nets, and met timing, so the top now places without timing
drive. The broadcast buses on M6 that the plan describes are not yet
modelled in placement.

Until the lane has a clock tree its views hold an unbuffered clock net, so
each lane output also carries a slower arc (about 380 ps against 130 ps),
and lane-to-top timing here is pessimistic.

Misses
------

The top holds 4,314 scan flip-flops, so its two chains carry 2,157 each,
over the limit of 2,000. The floorplan check fails on this alone. It is
listed in ``signoff/pending``.
