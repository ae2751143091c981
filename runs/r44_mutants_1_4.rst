r44: the top's function checks on 07ab9d0
=========================================

The release run's draw of mutants over the RTL of a6fb192 (r43) left four
survivors at the top: 17, 26, 92 and 95. Mutant 92 holds ``run == 0`` at 0
where the tracker settles, a step ahead, whether a result is kept. A split
block that starts a detection run in SEARCH is then not kept, and the word
after it has no turn over one word. ``kept_split_w`` showed the same change
before the turn counted its words by sample index (r40), but not after it
(r42). Commit 07ab9d0 adds three pairs in which the first seven words of the
second frame are faded, so that the split block is word 7 and the end marker
is the third qualified word and must be detected with its flip.

``signoff run signoff/acq_top.toml --only design,bench,coverage,mutants`` on
07ab9d0 passed every check. The draw is the release run's, because it comes
from each expression's text and the RTL did not change::

    PASS  bench        18 of 18 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 260 s
        note: survivor 17 (all): ...
        note: survivor 26 (all): ...
        note: survivor 95 (control): rtl/acq_tracker.sv:621: u_control.u_tracker.report_on_track inverted

The top now catches 28 of 30 and 19 of 20. Survivors 17, 26 and 95 are
argued in the specification, section Mutants that no pin shows. No layout
was run, since only the bench changed.
