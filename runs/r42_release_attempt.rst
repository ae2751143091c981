r42: release attempt on 14853a3, stopped on preambles that the carrier sweep lost
=================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 14853a3.
Every project check passed, the long random draw among them (21,599
required words, none lost, worst latency 23 cycles), and the lane signed off
again (SIGNOFF PASS acq_lane, 27 passed). The top's ECO ended at W +35.9 ps
and N +191.7 ps at SS, with hold +9.8 ps at FF in the flow's own timing.
Flat timing gave W +38.0 ps and N +113.4 ps at SS, and hold +3.6 ps at FF
in shift and capture. We stopped the top's sign-off before it ended, because
the reference model's carrier sweep (``scripts/model_sweeps.py``, run record
r39), run again on the model of this commit, had lost whole preambles.

=======  ===============================================  ===========================
Level    preambles with fewer than 9 of 17 reports         nearest carrier, steps a word
=======  ===============================================  ===========================
W clean  3 on the model of release 1.3, 5 on 14853a3       -1,312 before, -432 now
W 38 dB  23 before, 26 now                                 -880 before, -368 now
W 31 dB  65 before, 78 now                                 -880 before, +384 now
=======  ===============================================  ===========================

At -432 steps a word in W, clean, with every second word one sample earlier,
the one-word blocks before the first window held words 2 and 3 together.
After the detection, a short block without a word came between words 3 and
4. The tracker counted a turn's words by block results, so it took the
merged turn (over two words) as the reference over one word. It then took
the turn after the short block (over one word) as one over two, and doubled
the reference for it. Word 4 read as the end marker, and the capture took
the preamble. Release 1.3 tested every pair of consecutive results, and the
short block's failed ``near`` had kept it from testing there.

Commit a6fb192 counts a turn's words from the two peaks' sample indices
instead (the low 10 bits of ``8*kp + lane``). A turn over one word is tested
against the last kept turn over one word, and a turn over two words against
that turn doubled. Any other turn is not tested. A kept turn over one word
becomes the reference, in TRACK a turn over two words keeps it, and any other
kept turn leaves none. The preamble above is then found, the bench and the
long random draw pass, and the tracker matches its reference with the same
rule. The sweep's figures of the final model are in r39, and the release run
is r43.
