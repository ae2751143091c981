r07: first whole sign-off of the routed lane
============================================

The routed lane of r06 (``build/acq_lane/final``) went through a whole
sign-off run. Its configuration now names the workload for power, and lists
the clock mux's and the reset's crossings, which a first run of the
``crossings`` check had drafted.

Timing on the extracted layout, in ps:

=======  =====================  =====================  =====================
Mode     SS setup / hold        TT setup / hold        FF setup / hold
=======  =====================  =====================  =====================
w        +39.4 / +36.3          +175.7 / +21.7         +250.3 / +12.3
n        +326.7 / +35.3         +456.6 / +20.6         +531.5 / +11.6
mux      +39.4 / +47.3          +186.9 / +25.5         +258.1 / +12.6
shift    -3,390 / +43.2         -3,273 / +25.5         -3,207 / +12.6
capture  -3,390 / +43.2         -3,273 / +25.5         -3,207 / +12.6
=======  =====================  =====================  =====================

The flow's own figures at routing were +34.2 ps of setup in W at SS and
+12.4 ps of hold at FF, within 5 ps of these.

Passed: placement, size, structure, design, grid, equiv, rtl, crossings,
parasitics, electrical (with the port buffers of r06), corners, lvs,
routing, drc, bench and coverage. The netlist has 13,687 cells for 42,000
planned. The router left no violation, and the kit's deck none outside the
rules that stock blocks break too (12,233 markers in 11 rules, not judged).

The timing audit of mode ``mux`` at SS, which the checks clocks, sdc,
constrained and exceptions wait for, had run for over 30 minutes when this
record was written, with gatesim and mutants. Their results are in the run's
report and are not judged here.

Failures
--------

Scan shift and capture miss setup and recovery on ``acq_rst_n``::

    fail setup/shift/SS: -3.3901 ns (at least 0), acq_rst_n to
    u_clk_mux.u_request_n.u_first/D; 2 of 7218 endpoints miss
    fail recovery/shift/SS: -3.3257 ns (at least 0), acq_rst_n to
    u_clk_mux.u_enable_n/SETN; 3 of 3 endpoints miss

In those modes the SDC adds ``rate_sel`` and ``acq_rst_n`` to the ports that
get 40% of ``scan_clk`` as input delay (4 ns), while ``set_max_delay 1000``
bounds the paths from them. Leaving the two asynchronous inputs out of that
list (their bound already holds their wires) mends it. The top's SDC has the
same pattern in its scan modes.

The power and ir checks could not start, because ``power.workload`` named
the run in the wrong form. It now carries the bench's plusargs
(``+test=workload_w +case=workload_w``) and has not been run again.
