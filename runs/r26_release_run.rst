r26: make signoff from a fresh clone, first run of release 1.1
==============================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
20a20ad with an empty ``build/`` link: the step cases' fix (attempts 1 and
2), the top synthesized with draw 2 (r25), the interface check and the routed
scan shift in the run. The run's own loop was stopped by hand after its last
own check, while the top's sign-off went on to its end, so the summary has no
``total`` line. Nothing of this run is released; its ``runs/signoff.csv`` was
not kept.

The own flat timing check failed; every other step passed::

    lane-layout        pass     139 s
    lane               pass    1846 s
    top-layout         pass    2201 s
    flat-timing        FAIL      46 s
    clock-check        pass     303 s
    cell-mix           pass      17 s
    cell-mix-bad       pass       4 s
    check-floorplan    pass      45 s
    handoff            pass     411 s
    handoff-check      pass      63 s
    handoff-check-bad  pass      35 s
    interface-check    pass       1 s
    interface-check-bad pass       1 s
    sims               pass      67 s
    sims-bad           pass      56 s
    power-n            pass     532 s

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat check stops at its first failing session, W at SS::

    flat: w SS setup -6.5 tns -10.8 hold 17.1 ps

Two endpoints missed, the ingress registers of ``smp_data[71]`` (-6.5 ps)
and ``smp_data[79]`` (-4.3 ps), behind chains of nine hold buffers. r27 gives
the cause and the change of the ECO stage that followed.

The top's sign-off gave +6.9 ps of setup in W at SS, on
``u_control.u_frequency.y[13]``, where the flow's ECO stage had +1.6 ps on the
same layout, and +14.0 ps of hold at FF. The lane came out as in release 1.0:
its netlist is the same file, and its sign-off figures equal r24's (W +42.3
ps setup at SS, N +8.8 ps hold at FF).

The top's mutant check drew anew, since the top's RTL changed: 28 of 30 over
all modules and 19 of 20 in control logic were caught, one more set aside by
the sign-off's own rule and redrawn. The survivors are 17 and 26, the changes
that release 1.0's draw numbered 16 and 26, and 106, which is new. Release
1.0's mutant 110 is not in this draw.
