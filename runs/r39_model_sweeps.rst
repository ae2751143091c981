r39: frequency accuracy and the detecting word, swept on the reference model
============================================================================

The specification promised a frequency field within 8 steps on a single path
at 31 dB or more, with no bound on the carrier and at every legal
``CORR_BITS``, and it gave the detecting word for one class of moving words
only. A word next to a one-sample move takes a block lag biased by the moved
word's sidelobe products, a bias that grows with the carrier, and a narrow
correlator window rounds a slow turn away. We swept the reference model, which
is bit-exact with the RTL, over the carrier, ``CORR_BITS`` and the moves of the
first words. No RTL, bench or layout was run.

Command and parameters
----------------------

::

    python3 scripts/model_sweeps.py --jobs 4
    python3 scripts/model_sweeps.py detection --mixed-words 7 --jobs 4

The first took 11 min 15 s on 4 processes, the second 13 min 21 s. Their logs
are ``build/sweeps/model_sweeps.txt`` and ``build/sweeps/detection_mixed7.txt``. Levels are the complex sample's magnitude
against the complex noise's rms: clean (80, no noise), 38 dB (80 against 1.0)
and 31 dB (70 against 2.0). Each noisy preamble draws its carrier phase, noise
and place against the blocks that the engine lays before it has seen a word.
The error is the report's field against the carrier's turn over one word.

=============  ==============================================================
Sweep          Parameters
=============  ==============================================================
accuracy       16 ``Ga`` words and the end marker at ``CORR_BITS = 8``;
               carriers -1,600 to +1,600 steps a word by 16; no move, or one
               sample earlier or later at word 6, at words 6 and 9, at every
               second word or at every word; 1 clean, 8 38 dB and 8 31 dB
               draws each; 61,506 preambles
corr-bits      ``CORR_BITS`` 4 to 8 with its threshold; carriers -64 to +64
               by 2 and -512 to +512 by 16; no move, or words 6 and 9 earlier
               or later; the same levels and draws; 61,710 preambles
detection      14 ``Ga`` words at 38 dB, 49 steps a word in W (1.5 MHz) and
               105 in N (1 MHz); every set of words 2 to 9 that move one
               sample in one direction (511, none included) and every mixed
               pattern of words 2 to 7 (602); every place of the preamble
               against the first blocks (64 in W, 128 in N); 213,696
               preambles
=============  ==============================================================

Accuracy
--------

Largest error in steps over every report, by the carrier's size in steps a
word, at ``CORR_BITS = 8``, and the largest carrier up to which every report
was within 8 steps::

    accuracy: largest |carrier| up to which every report lies within 8 steps
     8 W    31 dB  within 8 up to 0; first over at -16 (9, before any move)
     8 W    38 dB  within 8 up to 272; first over at -288 (9, after a move)
     8 N    38 dB  within 8 up to 672; first over at +688 (9, moved)

=====  =====  ====  ======  =======  =======  ========  =========  =========  ==========
Mode   Level  0-63  64-255  256-511  512-767  768-1023  1024-1279  1280-1600  within 8
=====  =====  ====  ======  =======  =======  ========  =========  =========  ==========
W      clean  2     5       12       19       25        35         49         336
W      38 dB  5     8       14       20       28 (1)    37         1024 (2)   272
W      31 dB  9     14      18       24       33 (1)    42         1035 (2)   none (3)
N      clean  2     3       5        7        9         19         41         944
N      38 dB  4     5       7        9        11        21         1018 (2)   672
N      31 dB  7     8       10       12       15        24         1029 (2)   336
=====  =====  ====  ======  =======  =======  ========  =========  =========  ==========

(1) Besides one moved word taken for the end marker, at -896 steps a word
(38 dB, 2,034 steps off) and at +912 (31 dB, 2,039). (2) An end marker of a
preamble that moves on every word or every second word, at -1,600 or +1,600
only. (3) Noise alone: 2 of 6,905 reports below 64 steps a word were 9 steps
off here, and 13 of 21,168 in the corr-bits sweep at ``CORR_BITS = 8``.

Past the range the largest errors are on the words after a move and on the
moved words, whose field from the turn between peaks carries the extra
sample's ``theta/64``. In N the end marker reads further off too (9 steps at
768 to 1,023 steps a word, clean). Preambles that gave fewer
than 9 reports came at 880 steps a word and beyond in W, and at 944 and
beyond in N.

``CORR_BITS``
-------------

Largest error in steps at 38 dB (clean where it is larger), reports past 8
steps below 64 steps a word at 38 dB (of 21,168 in each mode), and the
largest carrier at which a word of a steady preamble read 0:

==========  ==============  ==============  ================  ===============
CORR_BITS   W, below 64 /   N, below 64 /   past 8, W / N     read 0, W / N
            64 to 511       64 to 511
==========  ==============  ==============  ================  ===============
4           111 / 96        115 / 101       16,278 / 16,140   64 / 64
5           49 / 22         46 / 20         11,065 / 10,937   32 / 30
6           16 / 13         16 / 7          134 / 46          16 / 12
7           7 / 12          9 / 7           0 / 0             6 / 4
8           6 / 11          7 / 6           0 / 0             6 / 4
==========  ==============  ==============  ================  ===============

At 7 one clean report in N read 9 steps off at 2 steps a word, and the 31 dB
reports in W behave as at 8 (11 of 21,168 past 8). The narrow window rounds
the small turn between words away, so at 4 every carrier up to 64 steps a
word read 0 on some word.

Detecting word
--------------

=============================  ==============  ==============
Moves of the first words       W, latest word  N, latest word
=============================  ==============  ==============
none                           3               3
one word earlier / later       4 / 6           6 / 5
every second word, earlier     4               6
every second word, later       6               5
every word, earlier / later    7 / 7           6 / 6
any set in one direction       7               6
back and forth                 8 (12 of        6
                               38,528)
=============================  ==============  ==============

Every preamble was detected, on a word's own peak. The 12 detections on the
eighth word in W all move word 2 one sample earlier and the next moved word
one sample later, at one place against the blocks. The second command, with mixed patterns of words 2 to 8 (1,932
patterns, 469,056 preambles), gave the same latest words, 8 in W (36
preambles) and 6 in N.

Before and after
----------------

===================================  ================================  ==================================
Statement                            Specification before              After r39
===================================  ================================  ==================================
8-step frequency accuracy            31 dB or more, any carrier, any   38 dB or more, within 272 steps a
                                     legal ``CORR_BITS``               word in W and 672 in N, at 8 only
detection while the first words      seventh word, every word earlier  seventh in W, sixth in N in one
move                                 in W only                         direction; eighth in W back and
                                                                       forth
===================================  ================================  ==================================

Not checked
-----------

The sweeps ran on the model only, with one noise draw per preamble, so the
edges of the ranges are known to the carrier grid of 16 steps and to the
draws. The detection sweep used one carrier and one level per mode. Multipath,
fades and gaps in ``smp_valid`` were not swept. The preambles lost past 880
steps a word, and the quarter turn of the end marker at 1,600, were not looked
into.

On the model of release 1.4
---------------------------

Both commands ran again on the model of a6fb192, whose turn joins kept peaks
and counts its words from their sample indices (run records r40 and r42).
The logs are ``build/sweeps/model_sweeps_1_4.txt`` and
``build/sweeps/detection_mixed7_1_4.txt``. The ranges within 8 steps, the
errors by band up to 1,279 steps a word and the ``CORR_BITS`` sweep are the
same as above, within one report. The changes:

===================================  ================================  ================================
Figure                               model of 1.3 (b0fdb94)            model of 1.4 (a6fb192)
===================================  ================================  ================================
moved word taken for the end marker  at -896 and +912 steps a word, W  none
end marker far off, 1,280 to 1,600   38 and 31 dB, W and N, up to a    31 dB only, at -1,600 and +1,600,
                                     quarter turn                      up to half a turn
preambles with fewer than 9 reports  W from 880 steps a word on (91),  W 31 dB 55 and 38 dB 3, N 31 dB
                                     N from 944 (29)                   34, all at -1,600 or +1,600
latest detecting word, W             8 (back and forth)                7 (every pattern, the 1,932
                                                                       mixed ones included)
latest detecting word, N             6                                 6
===================================  ================================  ================================

The block end now moves in the cycle after the decision, also in SEARCH, so
the blocks follow the first qualified words a block sooner, and no mixed
pattern is detected later than the seventh word in W.
