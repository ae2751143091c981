r11: whole sign-off of the lane passes
======================================

The lane was placed and routed again from the committed scripts with the
buffer behind each scan_out gate, its views written from the routed
database, and the whole sign-off run made with ``--record``, which wrote
``runs/signoff.csv``::

    PASS  slack        90 of 90 items passed
    PASS  electrical   31 of 31 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The run before it (on the layout without the buffer) had failed only
``electrical``, on scan_out[0] and scan_out[1], which met the AND gate
with no buffer between, and ``record``, for want of ``runs/signoff.csv``.

=======  =================  =================  =================
Mode     SS setup / hold    TT setup / hold    FF setup / hold
=======  =================  =================  =================
w        +42.4 / +42.0 ps   +200.2 / +24.2 ps  +269.3 / +13.8 ps
n        +365.1 / +41.2 ps  +481.2 / +23.3 ps  +550.6 / +13.8 ps
mux      +42.4 / +47.2 ps   +211.4 / +27.3 ps  +277.3 / +13.8 ps
shift    +429.9 / +47.2 ps  +604.1 / +27.3 ps  +707.6 / +13.8 ps
capture  +429.9 / +47.2 ps  +604.1 / +27.3 ps  +707.6 / +13.8 ps
=======  =================  =================  =================

==========================  ===============
Figure                      Value
==========================  ===============
clock latency (SS)          329 ps
clock skew                  35 ps
clock slew at TT            26 ps
port skew                   5 ps
power (W workload, TT)      11.16 mW
static IR drop              0.21% (1.5 mV)
router and DRC violations   0
utilisation                 62.7%
cell area                   2,593 um2
==========================  ===============

The lane's mutants leave five survivors inside the bars (a reset
synchroniser pin, a synchroniser clock, ``pk_offset[4]``, a bit of the
word128 difference, and two forms of the record-valid condition); they have
no better test yet.
