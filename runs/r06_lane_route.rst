r06: lane clock tree and routing
================================

The placed lane of r02 was taken through the clock tree, global and detailed
routing, fill and the GDS merge with ``make route-lane``. Each stage after
placement keeps the SS and FF libraries loaded, with a scene for each in
mode W (setup and hold) and in scan shift (hold), so that the chains get
their hold repair. The tree is built on the engine clock behind the clock mux
with ``-max_skew 80`` and clock wires priced on M5.

First pass
----------

The first tree needed 2,361 hold buffers and still left -106 ps in scan
shift at SS::

    timing: setup shift_SS wns -3074.9 tns -15133.4 hold -289.2
    timing: repaired shift_SS wns -3074.9 tns -15133.4 hold -106.1

The router's message with the count of hold buffers is quoted in the tools
folder's log excerpts, section r06.

The failing paths ran from ``ctl_clear`` and the sample pins, which counted
from the ideal edge of ``scan_clk`` while their registers had 277 ps of
tree. The SDC measures the port budgets at the clock's mean arrival, and it
does so in the scenes of the session. Shift's scenes were defined after its
SDC had been read, so ``scan_clk`` had no registers there yet and its ports
lost their reference pin. The scenes now come first. The same tree then took
718 hold buffers, and both modes held 15 ps at FF.

A sign-off run of the timing and layout checks on that layout passed
placement and routing, and hold in every mode at every corner. It failed
``electrical`` on port buffers::

    fail port_buffers: 119 ports meet logic with no buffer or pad between:
    acq_rst_n, ctl_clear, pk_valid, rate_sel, scan_out[0] and 114 more

The clock tree stage now starts with ``buffer_ports``, and puts a buffer by
hand on ``scan_clk`` (a clock that reaches only the test mux) and on
``scan_en`` and ``test_mode``, which mode W holds by case analysis and
``buffer_ports`` therefore leaves out.

Results
-------

===========================  ==========  =================
Figure                       first pass  with port buffers
===========================  ==========  =================
hold buffers at the tree     718         588
hold buffers at routing      220         196
overflow after global route  0           0
router violations            0           0
setup W at SS, routed        +36.1 ps    +34.2 ps
hold W at FF, routed         +6.1 ps     +12.4 ps
hold shift at FF, routed     +11.5 ps    +13.3 ps
cell area                    2,607 um2   2,618 um2
===========================  ==========  =================

Slack is the flow's own, on extracted wires at SS and FF. The engine tree has
147 buffers, 321 to 327 ps of insertion at SS from the lane's ``clk_w`` pin
(142 ps at FF) and 6 ps of skew of its own. The mux's own registers on
``clk_w`` and ``clk_n`` are delayed to the engine's latency, since they sit
on port paths (``rate_sel``, ``clk_sel_*``). With about 200 ps of trunk at
the top, the whole path stays under 600 ps.

Setup is lost mostly at global routing (+35 ps after the tree, +23 ps on the
routes before repair), and hold at FF loses about 9 ps from the placement
estimate to the routes, which the 15 ps margin covers.

Not mended
----------

Scan shift and capture fail setup and recovery by over 3 ns at every corner
on ``acq_rst_n``. The SDC gives ``rate_sel`` and ``acq_rst_n`` 40% of
``scan_clk`` (4 ns) as input delay in those modes, and bounds the same ports
by ``set_max_delay 1000``, so no layout can meet both. The constraints
need mending there (see the sign-off record, r07).
