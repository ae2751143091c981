r25: four draws of the top's synthesis, placed
===============================================

Three routes of the top with the function change of release 1.1 missed W at
SS after the ECO stage: -155.9 ps (attempt 1), -44.9 ps and -108.0 ps (the
first two commits of attempt 2). Release 1.0 ended at +10.1 ps. The worst
paths moved between runs. In the last route the per-bin pass of the
estimator, whose RTL did not change, was among them::

    u_estimator.u_perbin.imag_imag  from ramp_imag[1]   -71.1 ps  (r24: +36.4 ps)

Its cells were another mapping of the same multiplication. The synthesis
result depends on the order in which it meets the gates, and any change of
the text draws that order anew, which moves the arithmetic of the control and
of the estimator by some tens of picoseconds either way.

So the top was synthesized with four draws (``SYNTH_SEED`` 0 to 3, each with
4 threads) and placed, from the same commit (the frequency unit's select from
a register). The lane was not rebuilt: its netlist with the seed given as 0
is the same file as release 1.0's (same SHA-256).

=====  =======  ======  ========================  =================================
Seed   Cells    Area    W after placement, SS     Worst endpoint
=====  =======  ======  ========================  =================================
0      27,380   27,539  -20.4 ps                  ``u_frequency.y[16]``
1      27,937   27,586  -48.1 ps                  ``u_tracker.step2_flip``
2      26,675   27,485  +15.7 ps                  ``u_frequency.y[13]``
3      27,640   27,568  -73.9 ps                  ``u_frequency.x[17]``
=====  =======  ======  ========================  =================================

Seed 2 is taken (``flow/acq_top.mk``). Its placed paths, from the timer with
ideal clocks, start at +26.5 ps (``u_phase.z`` from the registered start),
then the frequency unit's inputs at +33.4 ps and the estimator at +40.3 ps.
After the clock tree it stood at +15.4 ps in W, against +19.5 ps for release
1.0 at the same stage.

The choice is a draw, not a cause that was removed. The control's paths keep
about the margin that release 1.0 had, and a later change of the RTL will
draw again.
