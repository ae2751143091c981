r34: first release run of 1.3, stopped on two own checks
=========================================================

``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of commit c0a0337
placed beside the working checkout, with an empty ``build/`` link. It was
stopped by hand after 56 minutes, during the top's sign-off and the power
run in N, once two own checks had failed, because both needed an RTL change.

The steps that finished::

    lane-layout        pass     129 s
    top-layout         pass    1715 s
    lane               pass    1720 s
    flat-timing        pass     342 s
    clock-check        pass     278 s
    cell-mix           pass      14 s
    check-floorplan    FAIL      20 s
    handoff            pass     171 s
    handoff-check      pass      55 s
    interface-check    pass       1 s
    sims               pass      63 s
    sim-random-long    FAIL     250 s

The top's ECO stage ended with W +28.6 ps at SS and hold +9.6 ps at FF, and
the lane signed off (SIGNOFF PASS).

Chains
------

::

    PASS scan chains: 2 chains of [2052, 2052] flops, 0 scan flops off chain, 0 engine flops not swapped
    FAIL chain length: longest 2052 flops, limit 2000

The plan gives the top two chains of at most 2,000 flops, on ``scan_in[17:16]``,
and the ports must stay as in 1.0, so the top may hold 4,000 scan flops. The
new rule and its timing fixes had added 140: the registered turn of the
tracker (72), the scheduler's window, and the frequency across a missed word.
Commit e6b98ec takes out 111 with the same function (the tracker comparison
and the bench runs are unchanged): the turn's direction is registered again
from step 1, with its four rounding sums formed from the products in one go
instead of from the turn's sums; the tail vector is the open block's first
and needs no register; the vector after the current one is computed; and the
followed position keeps only its 7 bits within the word.

Random run
----------

::

    random frames: 128 runs, 28757 words placed, 21599 required, 22420 reported, 8 required without a report,
    0 reports at a wrong timing or twice, 0 reported late, worst latency 23 cycles

The frames random_7067, random_7107 and random_7124 lost required words on
the RTL, while the reference model reported them. Copies of the three
frames with the model's reports, run report for report, showed the cause.
The RTL closed a block in a gap once the window's center had been placed,
one cycle before the window's low end and block end were set, so it
compared the last vector with the reset value of ``window_low``. The model
waited for the window. The scheduler now closes a block only on a window
that it has ended, and decides whether the held-back vector forms a tail
from ``window_low`` and ``next_end``, which are set together. On commit e6b98ec
the three frames match the model report for report and lose no word.

Not done
--------

The top's sign-off, the power in N and the remaining own checks did not
finish, so this run gives no verdict for the top.
