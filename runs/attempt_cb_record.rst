Lane 2's Cb after the record
============================

The sign-off's mutant check at the top left this mutant alive, while the
lane's own bench kills it::

    rtl/acq_lane.sv:233: '!flush && end_stage[8]' stuck at 1 as the condition of
        'if (!flush && end_stage[8]) begin', in the logic of u_lane2.pk_cb_i

Lane 2's ``pk_cb_i`` then loads ``peak_cb_i`` on every clock instead of only
with the record. On the clock that writes the record, the peak hold already
takes the first vector of the next block, so on the clock after it the mutated
``pk_cb_i`` holds that vector's ``Cb_i``. The arbiter takes the winner's record
from the lane outputs in the cycle after ``pk_valid``. Whenever lane 2 wins,
the tracker therefore sees the ``Cb_i`` of the vector after the block end,
where that vector follows without a gap, and the ``Cb_q`` of the peak. ``Cb``
is used only in the test ``metric >= 2 Mb``.

Why the cases missed it
-----------------------

In W the periodic cross-correlation of ``Gb64`` with ``Ga64`` and the periodic
autocorrelation of ``Gb64`` are both 0 at 8 to 56 samples, so a repeated word
has ``Cb = 0`` one to seven vectors from its peak. Inside a run of repeated
words the mutant can therefore only lower ``Mb``, and a qualified word stays
qualified. It shows on a block that lane 2 wins and that fails the ``2 Mb``
test because of its ``Cb_i``, such as a ``Ca = Cb`` decoy. ``margins`` has one,
but its peak is in the first vector of each block, so the first vector of the
next block is exactly one word later and carries the same ``Cb``. We modelled
the mutant in a scratch copy of the reference model (not committed). In
``margins`` only the decoy's last block (vectors 248 to 255) changed, its
``Cb`` from (-1920, 1600) to (0, 1600), because the frame ends there. It
qualified, but one qualified block cannot make a run of three.

The review run lists six cases, but the bench plays at most five
(``MAX_CASES``), so ``margins_n``, the sixth, has not been played in that
run::

    bench: run review on 5 case(s), clk_w 1.000 ns, watchdog 239088 ns

``margins_n`` passes when it is played alone. Its decoy is on lane 0 in N,
so it would not have shown a lane 2 mutant either.

The new case
------------

``decoy`` (3,421 lines, mode W) puts a decoy with ``a = b = 40`` on lane 2
(``Ca = Cb = 2560``, on I only, metric 6,553,600) with its peak in vector 4 of
each block, at the reset ``THRESHOLD``. The unmutated engine must not report
it. A word with ``a = 26 + 26j`` and ``b = 26`` follows on lane 2, whose metric
is exactly ``2 Mb`` (5,537,792), and its last three words are reported. It was
generated with ``python3 model/make_cases.py --only decoy``, and the
generator's own checks pass, including the same output for decision latencies
of 10 to 14 lines. The model's mutated copy predicted three extra reports, at
the decoy's position 34 and magnitude 400.

Because the review run is full, the case has a run of its own in
``design.json``, ``+test=decoy +case=decoy``. The bench and its checking are
unchanged.

The mutant was applied to a scratch copy of ``rtl/`` under ``build/cb``
(not committed). The copy adds a module ``acq_lane_mutant``, which is
``acq_lane`` with ``pk_cb_i`` loaded in an ``always_ff`` of its own under
``if (1'b1)``, and ``acq_top`` instantiates it as ``u_lane2`` only. The
simulator ran from the worktree with ``SIM_RUN`` as ``tools/tools.mk`` sets it
(2 threads), on the design files of ``design.json`` and the bench's cell
models, with ``acq_tb`` as the top and seed 1. After the case was generated,
the decoy run (``+test=decoy +case=decoy``) was played on the RTL and then on
the mutated copy. The review run with its six cases (``loss``, ``gaps``,
``gaps_n``, ``margins``, ``threshold`` and ``margins_n``) was played on the
mutated copy and then on the RTL, and ``margins_n`` alone in the review run
on the RTL. The RTL runs read ``build/cb/rtl.f`` and the mutant runs
``build/cb/mutant.f``. The simulator's command lines are quoted in the tools
folder's log excerpts, section c1.

On the RTL::

    bench: run decoy, 3 reports, 0 estimates, 0 reads, 6825 refused est_ren, 580 APB transfers
    FIGURE report_latency_cycles 21
    BENCH PASS

On the mutated copy, the decoy's words come as reports where the boundary
word's were expected, and the boundary word's reports come after them::

    report monitor at 30452.300 ns: case decoy: report 0 is 00c800000022, expected 00a900010022
        (timing 34/34 phase 0/512 frequency 0/0 magnitude 400/338 end 0/0)
    report monitor at 30452.300 ns: case decoy: report 0 arrived before line 277 was driven
    report monitor at 30612.300 ns: unexpected report 00a900010022
    bench: 9 errors
    BENCH FAIL

The same bench, built by the simulator as a Verilator binary, passed the
case on the RTL and stopped on the mutated copy at the first of these errors.

=================  ==================  ==================
Run                RTL                 mutated copy
=================  ==================  ==================
review             PASS, 55 reports    PASS, 55 reports
decoy              PASS, 3 reports     FAIL, 9 errors
=================  ==================  ==================

==========================  ===========  ===========
Figure                      before       now
==========================  ===========  ===========
bench runs                  12           13
cases                       20           21
lines in all cases          105,952      109,373
==========================  ===========  ===========

In the simulator the decoy run took 0.9 s of wall time, as did the review run.

Not checked
-----------

The sign-off's mutant check was not run again, so the mutant is shown killed
only by the runs above, and the other eleven runs were not played on the
mutated copy. No gate-level simulation was run.

After this record the bench was changed to play up to eight cases a run and
to stop with an error when a run names more (commit c50fb0d). The review run
then played all six cases on the top's RTL and passed, ``margins_n``
included. A run of nine names stops::

    bench: more than 8 cases in +case=a,b,c,d,e,f,g,h,i

The release run r21 then failed the top's design check on the number of
bench runs, 13 against the sign-off's 12 (``fail bench/runs: 13 runs (at
most 12)``). The case now closes the review run, which holds seven cases.
That run passes on the RTL (62 reports, 3 estimates) and fails on the
mutated copy::

    bench: run review on 7 case(s), clk_w 1.000 ns, watchdog 294816 ns
    bench: 9 errors
    BENCH FAIL
