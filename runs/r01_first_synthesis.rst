r01: first synthesis of the lane and the choice of CORR_BITS
============================================================

The lane was synthesised alone at 1 GHz on the SS libraries at each end of
the accepted range of correlator precision, to set ``CORR_BITS`` from the
cell count as the plan asks.

=========  ======  ===========================================
CORR_BITS  Cells   Note
=========  ======  ===========================================
4          7,095   all Vt flavours, registers merged freely
6          9,402   the same; met 1 ns by +8 ps (estimate)
8          11,537  the same
=========  ======  ===========================================

None of the legal values reaches the plan's 21,000 cells, whose estimate of
18,000 logic cells beside 3,000 flip-flops does not hold. The flip-flop count
does: the RTL has 3,000 registers at ``CORR_BITS`` 6 and 3,618 at 8. We set
``CORR_BITS`` to 8, the nearest to 21,000. No logic was added to reach a size.

The flow's own synthesis, which keeps every register for the scan swap and
for equivalence by name, gives 13,691 cells (3,618 registers, 2,152 um2) at
``CORR_BITS`` 8. Its estimate of the layout, before any repair, put the 1 ns
clock at exactly met, while the worst path of its timing report, from
``u_lag.history_i[255]`` to ``u_lag.imag_same[26]``, had -53.2 ps. The
synthesis tool's messages are quoted in the tools folder's log excerpts,
section r01.

The lag multipliers are the longest paths. They came out at +45 ps after
placement and repair (r02), so the RTL was left as it is.

The top's own logic is about 26,900 cells beside the eight lanes and eight
memories, against the plan's 17,000. The FFT with its per-bin pass is about
half of it.
