r50: make signoff on 17de53d, two own checks failed
===================================================

``make signoff SIGNOFF_RECORD=--record`` ran end to end in a fresh clone of
17de53d beside the working checkout, with an empty ``build/`` link, in
2,260 s. 17de53d holds the mends of release 1.5's two faults (r49) and the
ECO's setup margin of 25 ps. Both levels signed off, and two of the
project's own checks failed::

    SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing        FAIL      75 s
    check-floorplan    FAIL       7 s

The layout reproduced the working checkout's ECO of r49 exactly (W +23.5 ps
in the flow's view). The top's sign-off read W +28.2 ps at SS and hold
+10.1 ps at FF, and flat timing W +26.6 ps, so the W targets of +25 and +20
are met. The run is not a release, and nothing of it is used.

Scan chains over 2,000 flops
----------------------------

::

    PASS scan chains: 2 chains of [2002, 2001] flops, 0 scan flops off chain, 0 engine flops not swapped
    FAIL chain length: longest 2002 flops, limit 2000

Release 1.5 left the top's chains at 1,999 and 1,998 flops, and the mend
added 6 flops, so the chains passed the plan's 2,000. The measurement now
rides the report's own delay line with a flag of the tracker beside the
other report fields, in place of a line of three flops and the tracker's
fire flop of its own, and the position-equal test of the run is read in the
decision cycle from the run's position and the step-1 fields, which hold
there, in place of a step-2 copy. That leaves the mend 2 flops, one for the
flag and one for the known bit of the tracker's reference, so the chains hold
3,999 flops.

Flat hold in shift at FF
------------------------

::

    flat: shift FF setup 590.8 tns 0.0 hold -0.2 ps
    Startpoint: est_raddr[6] (input port clocked by scan_clk)
    Endpoint: u_estimator.u_est_port.access_bin[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk)
      -0.17   slack (VIOLATED)

Every other mode and corner met, the thinnest at +7.8 ps (N at FF). In shift
at FF the top's registers arrive at 266.2 to 281.0 ps, about 20 ps after the
lanes' (246.5 to 259.1), as in r48. The top's sign-off counts an input's
hold from the top's own mean arrival and flat timing from the engine's, so
flat timing reads it about 20 ps thinner. The path's three hold buffers and
its setup rebuffer were placed before routing, and the ECO's hold margin of
5 ps in the top's view did not cover the gap. r48 kept 10.0 ps on every
flat hold path with the same margins, so this is the draw of the new layout.
The ECO now keeps 20 ps more input hold in shift and capture
(``ECO_SHIFT_INPUT_HOLD_MARGIN``), as it keeps 25 ps more output hold for the
same gap.

Mutants
-------

The sign-off's draw over this RTL left 28 of 30 and 19 of 20 caught. The
survivors were 17 and 26, as in every release, and 100, the tracker's
``report_on_track`` read inverted, of the same kind as release 1.5's 94. The
RTL change above changes the draw, so these are not release figures.
