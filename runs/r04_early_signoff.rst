r04: early sign-off on the placed layouts
=========================================

``signoff run --early`` read each level's placed DEF and checked the
constraints in every mode with ideal clocks and no parasitics.

=======  ============================================  =========================
Level    Modes                                         Verdict
=======  ============================================  =========================
lane     w, n, shift, mux, capture                     PARTIAL, all judged pass
top      w, n, shift                                   PARTIAL, all judged pass
=======  ============================================  =========================

Lane::

    PASS  constrained  40 of 40 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          49 of 49 items passed
    figures: timed_endpoints=36981 exceptions=23 excepted_endpoints=7464

Top, first run::

    PASS  exceptions   3 of 3 items passed
        note: not proved here, and so in need of the project's proof or assertion: the
        multicycle paths, or false paths inside one clock, at constraints/acq_top.sdc:143

That line dropped the hold check on every synchroniser of the nine muxes'
states, including the enables on the clock that the mode runs, which are
ordinary paths inside one clock. The exception now names only the
enables on the clock that the mode does not pass (and all of them in the
scan modes), which have no clock at the top. The top's capture mode and the
mux mode at the top are not yet in its configuration.
