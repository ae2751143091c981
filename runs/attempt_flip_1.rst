attempt_flip_1: flip against an accumulated lag
===============================================

The testbench case ``dr1_n`` gave no estimate for either frame, and the two
new cases ``step_end_w`` and ``step_end_n`` (a step of one sample after every
``Ga`` word, the last one included) gave none in either mode. The flip test
compared the lane lag of a block with the previous block's lag. After a step
of the timing that lag multiplies a peak with a sidelobe. On the old RTL the
bench stops at the first report of ``-Ga``, which comes without its end flag::

    case dr1_n: report 12 is 0c73c3380592, expected 8c7383380592 (... end 0/1)
    case step_end_w: report 7 is 031ec0ae4791, expected 831e80ae4791 (... end 0/1)
    case step_end_n: report 8 is 0c6dbc319191, expected 8c6dfc319191 (... end 0/1)

The reference model gives these lags at ``-Ga`` (first frame, then second):

==========  ==================  ==================  =====================
Case        -Ga lag / metric    previous lag        -Ga against previous
==========  ==================  ==================  =====================
dr1_n       98.9%, 98.8%        0.14%, 1.75%        47, 355 degrees
step_end_w  3.2%, 2.3%          3.11%, 4.13%        178, 175 degrees
step_end_n  0.3%, 1.2%          0.26%, 1.84%        360, 187 degrees
==========  ==================  ==================  =====================

The first idea was to compare the lag of each block with a reference that
the whole run builds, the sum of ``nlag`` since the run started. The design
has no such sum, since the frequency field is the angle of each block's own
``nlag``. We tried it in the reference model alone, once with each lag
weighted by its size against the metric and once with strong lags only.

Neither finds the end marker in ``dr1_n``, ``step_end_w`` or ``step_end_n``.
In ``dr1_n`` every ``Ga`` lag is weak and points about half a turn from the
offset's turn, so the sum points the same way. With strong lags only there
is no reference at all, and ``dr1_w`` is lost as well:

==========  ======================  ======================
Case        weighted sum            strong lags only
==========  ======================  ======================
dr1_w       2 of 2 estimates        0 of 2
dr1_n       0 of 2                  0 of 2
step_end_w  0 of 2                  0 of 2
step_end_n  0 of 2                  0 of 2
==========  ======================  ======================

``loss``, ``threshold``, ``dr6_w`` and ``dr6_n`` kept their outcomes. The
RTL was not changed for this attempt, and no bench run was made for it, since
the model already shows that it misses.
