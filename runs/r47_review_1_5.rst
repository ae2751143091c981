r47: the design review of the change, its cases, and the model sweep of second gaps
==================================================================================

The change of r46 was reviewed from the requirements and the changed
sections of the specification (design review, section Changes of release
1.5). Two of its five findings were faults of the RTL of 46c037f, the one
that the release attempt then under way was building, so we stopped that
run after its layouts and most of the top's sign-off had passed, mended the
scheduler (beb87e2) and started the release run again on the new RTL.

* TR-1. After two or three misses the window covers three vectors, and two
  gaps of 1 or 2 cycles at its two vector boundaries were each waited out. A
  word in the window's first vector then left 25 or 26 cycles after it. The
  class is older than the change: the RTL of release 1.4 gives the same
  figures. The scheduler now counts idle cycles from the cycle in which the
  block holds ``c - r``, over every gap, and closes the block on the third.
* TR-2. After a gap of exactly 3 closed the first tail, the second tail
  waited two cycles and took three vectors, and its result was read a cycle
  late. The next block's result came 5 cycles after it and restarted the
  angle units, which cleared the previous phase before the second tail's
  report was loaded::

      word 14 (line 153, timing 24) has no report within 24 cycles
      word 15 (line 161, timing 25) has no report within 24 cycles

  The reference model of 46c037f did not show it (it reported word 14 and
  lost only word 15). The open block after a second tail now ends 7 vectors
  after it at the earliest.

The first form of that bound (beb87e2) clamped the block end register's input
with a 16-bit comparison behind the follow's end, already the top's worst
path in W. We started a second release attempt on it and stopped it in the
lane's layout, when placements at synthesis draws 1 to 3 missed W on that
path (vector_index to next_end), by 43.2, 37.8 and 31.3 ps (3 threads). In
c60b6f6 the first tail's close moves the end to 9 vectors after the second
tail's first vector, in the step that already holds the end, and the
follow's earliest end keeps to the same bound from the register side:

==============  ============  ============
Draw            beb87e2       c60b6f6
==============  ============  ============
0               n.r.          +51.0 ps
1               -43.2 ps      +49.3 ps
2               -37.8 ps      +50.4 ps
3               -31.3 ps      +32.7 ps
==============  ============  ============

W after placement with ideal clocks, c60b6f6 at 8 threads as the flow runs;
the beb87e2 figures come from 3 threads and are not repeatable at 8.

TR-3 to TR-5 were faults of the text, and TR-5 stays open as a limitation.

Cases
-----

=====================  ============================  =========================
Case                   46c037f                       beb87e2
=====================  ============================  =========================
``window_gaps_w``      8 of 8 frames late: 25 and    every required word, 24
                       26 cycles                     cycles at most
``chain_restart_w``    words 14 and 15 lost in 3 of  every required word, 23
                       3 frames                      cycles at most
``tail_gap_w``, 13     word 9 lost in frame 10 (a    every required word, 24
frames                 second gap of 3)              cycles at most
=====================  ============================  =========================

On the RTL of release 1.4 ``tail_gap_w`` fails in its first nine frames
(word 9 after 25 to 42 cycles) and passes in the four that wait out a short
second gap or put word 9 in the tail's second vector.

Model sweep
-----------

``scripts/latency_classes.py --only second_gap_w second_gap_n --jobs 4``
places 86,400 frames in each mode: two or three missed words, every lane,
word 9 at the tracked position or a sample off, the missed words and word 8
in place or each a sample later or earlier, a first gap of 1 to 5 cycles
before the tracked vector or the next, a second gap of 1 to 20 cycles before
the vector after it, at 40.25, -130.25 and 250.25 steps. It took 351 s.

=========================  ======================  ======================
Figure                     model of 46c037f        model of beb87e2
=========================  ======================  ======================
W, required words          561,600                 561,600
W, late                    819 (25 or 26 cycles)   0, worst 24
W, lost                    0                       0
N, required words          648,000                 648,000
N, late or lost            0, worst 24             0, worst 24
=========================  ======================  ======================

The model of c60b6f6, with the bound after a second tail as it is now, gave
the same figures (the sweep again, 16 minutes with 2 processes). In W the
second gap split the tail in 7,776 frames and word 9 lay in the second tail
in 324, reported after 23 cycles at most. N forms no tail of
two vectors in this class. On beb87e2 the top's 12 bench runs, the short
random run and the long random draw (21,599 required words, worst 23
cycles) passed, and every generated case came out unchanged.
