r12: CI on clean clones
=======================

``.ci/run`` was run on fresh clones of main with an empty HOME, as CI runs
it. Three runs decided something.

The first failed the top's ``design`` check, since ``design.json`` did not
list the lane among the macros; it now does. The second passed every step
but two: the floorplan check counted no chain through the AND that now
gates each ``scan_out``, and the mode-switch simulation passed the netlist
in which every mux lets go of the old clock at once, its bad case for the
held edges::

    check-floorplan-lane   FAIL       8 s
    sims                   FAIL      76 s
    PASS switch edited

The check now follows the gate, and the simulation counts the old-clock
edges of every mux output from the ``rate_sel`` change to the stop (6 or
7), which the cut netlist fails. The third failed the floorplan check
again::

    FAIL scan chains: 2 chains of [1800, 1504] flops, 296 scan flops off chain

Placement repair had put a clock inverter (CKINVDCx20) on lane chain 1,
which the tracer did not pass. Both chain tracers now pass CKINV cells.

==========================  =======  =======  =======
Step                        run 2    run 3    time
==========================  =======  =======  =======
signoff-top (with mutants)  pass     pass     428 s
signoff-lane                pass     pass     257 s
place-lane                  pass     pass     39 s
equiv-lane                  pass     pass     19 s
early-lane                  pass     pass     207 s
early-top                   pass     pass     221 s
check-floorplan-lane        FAIL     FAIL     7 s
sims                        FAIL     pass     72 s
model                       pass     pass     11 s
total                                         1,261 s
==========================  =======  =======  =======

Times are run 3's.
