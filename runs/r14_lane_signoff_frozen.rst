r14: whole sign-off of the frozen lane passes
=============================================

The lane bench (``tb/acq_lane_tb.sv``), written to catch the lane's six
surviving mutants, also found a fault of the RTL: a clear that starts exactly
8 cycles after a block end dropped that record's ``pk_valid`` but still
loaded its values into the ``pk_*`` registers, against the interface's rule
that the outputs hold between pulses::

    record outputs changed in cycle 739 without pk_valid

The output registers now load only when the record is sent, and the bench
runs that case (``+seed=3 +clear_after=8``) beside two random seeds. This was
the last RTL change before the freeze. The lane was built again to GDS, its
views written one corner a session, and the whole sign-off run made with
``--record`` (``runs/signoff.csv``)::

    SIGNOFF PASS acq_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=======  =================  =================  =================
Mode     SS setup / hold    TT setup / hold    FF setup / hold
=======  =================  =================  =================
w        +41.5 / +29.1 ps   +194.8 / +18.6 ps  +258.1 / +11.5 ps
n        +354.7 / +28.1 ps  +476.0 / +17.9 ps  +539.8 / +11.2 ps
mux      +41.5 / +42.9 ps   +206.1 / +25.5 ps  +266.5 / +13.0 ps
shift    +420.2 / +34.2 ps  +597.5 / +23.3 ps  +702.5 / +13.0 ps
capture  +420.2 / +34.2 ps  +597.5 / +23.3 ps  +702.5 / +13.0 ps
=======  =================  =================  =================

==========================  ===============================
Figure                      Value
==========================  ===============================
die                         39.47 x 114.21 um, 4,508 um2
core                        37.31 x 112.05 um, 4,181 um2
utilisation                 63.0%
cell area                   2,604 um2
synthesized cells           13,750
clock latency (SS)          330 ps
clock skew                  38 ps
clock slew at TT            25.7 ps
port skew                   5.9 ps
power (W workload, TT)      11.14 mW
static IR drop              0.23% (1.6 mV)
router and DRC violations   0
mutants                     30 of 30, 20 of 20
coverage                    100% of lines and branches
==========================  ===============================

Against r11, hold at FF fell from +13.8 to +11.2 ps. The mutants are caught
by the two benches together; the main bench alone catches 27 of 30 and 19
of 20. The lane's figures are the ones the top's ``levels`` check reads.
