r20: the top's scan chains under 2,000, and the ECO that met W again
====================================================================

The release run r18 failed the floorplan script on the top's chains::

    FAIL chain length: 2 chains of [2043, 2043] flops, limit 2000

The end-marker turn (r17) had added 206 flops to the tracker. The tracker
was reworked so that it holds every value at the width its range needs,
with the same outputs on every cycle:

- The power of Cb is kept as two sums (``high_power_part``,
  ``low_power_part``) in place of four squares. The cross products are 16 bits,
  since a signed 8-bit value times an unsigned 8-bit one fits, and the low turn
  products 24 bits.
- The next turn reference is kept as its four bits (``step2_turn_*_on``,
  ``step2_turn_*_negative``) in place of both 36-bit turns. ``|2i| >= |q|``
  is read from the sign of ``2i + q`` or ``2i - q`` by quadrant.
- The peak's vector and lane are kept, and the field start, position and
  residue follow from them.

``make sim-tracker`` runs the tracker against the version of commit 1145c79
for one million cycles of random block results (back to back ones, ``Ca`` and
``Cb`` at the ends of their range, flushes, resets and mode changes), and
``sim-tracker-bad`` must find a difference in a copy with one quadrant of the
turn reference inverted::

      1000000 cycles, 1231 reports, 245 captures, 0 mismatches
      PASS tracker equal to the reference
    ...
      1000000 cycles, 1231 reports, 245 captures, 284316 mismatches
      FAIL tracker differs from the reference, or the stimulus reached no report or capture

The model and the cases did not change.

Layout
------

The top was built again from synthesis (lane of r17). The chains came out at
1,986 and 1,985 flops. Global route gave W +21.2 ps at SS, but detailed
routing took it to -42.5 ps, and the ECO's own setup repair took itself back,
since timed in full it ended worse than it began (the router's message is in
``tools/log_excerpts.rst``, r20)::

    timing: eco w_SS wns -43.0 tns -996.6 hold 41.1

The failing paths were the lanes' lag into the arbiter's winner mux and the
sample inputs into ``u_ingress.input_data``. Both carried hold buffers that
the repair before routing had placed, up to 14 on an input, while the worst
hold slack through each of them, in every mode at FF, was 110 to 190 ps once
routed::

    end u_ingress.input_data[63]$_DFF_P_/D setup -26.3 holdbufs 12 hold31270:117 hold29942:117 ...
    end u_control.u_arbiter.winner_lag_q[15]$_DFF_P_/D setup -43.0 holdbufs 3 hold31534:161 hold31533:161 hold32499:167

Two nets driven from ``load_slew2610`` across 149 um also broke the slew
limit (366 ps against 320).

The ECO stage now takes a hold buffer off any path under 30 ps of setup slack
while the worst hold slack through it stays above 60 ps, and it reads mode
capture as well, so that no buffer that scan capture needs goes. A net over
the slew limit gets a buffer halfway between its driver and its loads. A
first version also ran ``repair_design``, which put 1,094 buffers into 764
nets of the routed top and left W at -118.5 ps. It was dropped.

=========================  ===============  ===============  ==============
Top, flow at SS / FF       routed           ECO (first)      ECO (now)
=========================  ===============  ===============  ==============
W setup                    -42.5 ps         -43.0 ps         +2.7 ps
mux setup                  n.r.             -43.0 ps         +2.6 ps
N setup                    +188.3 ps        +188.0 ps        +188.9 ps
hold                       +13.6 ps         +14.1 ps         +14.1 ps
hold buffers removed       n.r.             0                212
slew misses                2                2                0
router violations          0                0                0
=========================  ===============  ===============  ==============

The W margin is small. Sign-off's own slack on this layout comes from the
release run that follows.

Static IR drop with the lanes
-----------------------------

r19 judged the top's new straps without the lanes' power. A scratch copy of
the top's configuration, with ``macro_mw.acq_lane = 11.162`` (the lane's
power in r18) under ``[power]``, was run with ``--only power,ir`` on the
layout of r19 (same grid). It counted 168.2 mW and passed::

    PASS  ir           2 of 2 items passed, 579 s
    figures: power_mw=168.18
    "ir_drop_pct": 1.4101428571428571

The copy was not committed, and only the release run's figure stands as the
top's drop.
