r16: the final top, on the frozen lane
======================================

The top was built again on the frozen lane of r14 with the grid of r15 and
the 850 ps bound of ``acq_rst_n`` and ``rate_sel`` to the lanes' pins. The
flow's own timing after the ECO stage, which found nothing to repair::

    timing: eco w_SS wns 17.8 tns 0.0 hold 36.5
    timing: eco w_FF wns 278.8 tns 0.0 hold 10.0
    timing: eco n_FF wns 529.3 tns 0.0 hold 9.0
    eco: no violation, nothing to repair

No router violation was left. The project's own checks on this layout:

======================================  =======================================
Check                                   Result
======================================  =======================================
flat timing, w n shift capture at SS,   pass; worst setup +26.2 ps (W, SS),
TT and FF                               worst hold +11.6 ps (N, FF)
clock check, W and N at SS and FF       pass; 11.7 ps in a lane, 73.9 ps across
                                        lanes and top, 485 ps insertion
cell mix                                0% super-low Vt at both levels; top
                                        22.4% of the core beside the macros,
                                        69.3% with them
scan shift, reset and mode-switch       pass, and each fails on its bad case
simulations
floorplan and scan check                pass
======================================  =======================================

Against the layout of r13, the async bound moved the worst flat path in W
from -13.2 ps (``acq_rst_n`` to lane 7's request synchroniser) to a pass,
and flat setup in N from +30.5 to +131.5 ps.

The whole sign-off run, ``signoff run -j 4 signoff/acq_top.toml --record``:

    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

=======  =================  =================  =================
Mode     SS setup / hold    TT setup / hold    FF setup / hold
=======  =================  =================  =================
w        +22.7 / +27.7 ps   +232.8 / +11.8 ps  +289.5 / +3.6 ps
n        +268.3 / +25.7 ps  +441.4 / +10.2 ps  +535.0 / +2.3 ps
shift    +284.7 / +31.1 ps  +440.1 / +12.8 ps  +532.5 / +3.6 ps
capture  +284.7 / +31.1 ps  +440.1 / +12.8 ps  +532.5 / +3.6 ps
mux      +4.6 / +38.1 ps    +232.6 / +23.2 ps  +289.4 / +12.3 ps
=======  =================  =================  =================

==========================  ===============================
Figure                      Value
==========================  ===============================
die                         450 x 150 um, 67,500 um2
core                        445.66 x 145.53 um, 64,857 um2
utilisation                 69.8%, macros included
cell area                   5,737 um2 of the top's own cells
synthesized cells           24,456 (134,164 with the lanes)
clock latency (SS)          460 ps
clock skew                  37 ps among the top's registers
clock slew at TT            27.6 ps
power (W workload, TT)      167.4 mW, lanes and memories included
static IR drop              1.78% (12.5 mV)
router and DRC violations   0
mutants                     28 of 30, 19 of 20
coverage                    98.7% of lines, 98.5% of branches
==========================  ===============================

``levels`` read the lane's own run of r14 on the same GDS. Hold at FF is
the tightest margin (+2.3 ps in N, on a top register pair), and mux-mode
setup at SS the next (+4.6 ps, a lane's peak record into the arbiter); both
are inside what the flow's own ECO stage measured as met. The run took
about 107 minutes with CI running beside it for the first half.
