r35: second release run of 1.3, cut off by a machine restart
============================================================

``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of commit e6b98ec
placed beside the working checkout, with an empty ``build/`` link. The
machine was restarted while the top's sign-off run was in its DRC step,
about 1 hour 25 minutes in, and the build folder was lost with it. The run
has no verdict for the top, no summary line and no renewed
``runs/signoff.csv``.

Every step before the top's sign-off finished and passed::

    lane-layout, lane, top-layout, flat-timing, clock-check, cell-mix,
    cell-mix-bad, check-floorplan, handoff, handoff-check, handoff-check-bad,
    interface-check, interface-check-bad, sims, sims-bad, sim-random-long,
    power-n

The lane signed off (SIGNOFF PASS) with the figures of r31. The figures that
were read from the logs before the restart:

================================  ==============================================
Item                              r35
================================  ==============================================
top synthesis                     29,774 cells, 4,059 flops (draw 0)
top, flow after the ECO           W +4.0 ps at SS, N +301.7 ps, hold +9.5 ps at FF
flat timing                       W +8.4 ps at SS, N +190.3 ps, hold +10.0 ps at FF
flat W worst path                 ``u_control.u_tracker.product_low_qi[9]`` to
                                  ``u_control.u_tracker.step2_turn_q_on``
clock insertion                   W 484.4 ps, N 495.3 ps, scan 482.9 ps
skew across lanes and top         98.0 ps (limit 100)
top's chains                      1,997 and 1,996 flops
random run, long draw             28,757 words placed, 21,599 required,
                                  22,430 reported, 0 lost, 0 late, worst 23 cycles
power in N (TT)                   149.44 mW
================================  ==============================================

The tracker's rounding of the turn, in one cycle from the products, left
the top's W at SS 4.0 ps in the flow and 8.4 ps in flat timing, short of
release 1.2's margins of 25 and 20 ps. Run r36 gives that rounding two
cycles, and r37 is the release run of the result.

Not checked
-----------

The top's sign-off (slack, IR drop, W power, mutants, coverage, DRC and LVS)
did not finish, so nothing of release 1.3 is signed off by this run.
