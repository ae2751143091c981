r29: where the layout adds cells, and why, on release 1.1
==========================================================

Release 1.1 (r28) adds to the top's 24,658 logic cells 5,585 hold buffers,
12,842 repair buffers, 251 port buffers and 3,870 remapped cells, and to
each lane's 13,495 another 741 hold and 525 repair buffers. Before any
change we sorted these cells by where they sit and what forces them, on
r28's routed databases (the top's ``11_eco.odb``, the lane's
``9_route.odb``), with a new query, ``scripts/added_cells.tcl`` (``make
DESIGN_CONFIG=flow/acq_top.mk added-cells``). It follows each added cell
through the buffers around it to the first cell or port that synthesis
made on either side, names the place by those ends (a port, a lane's pin, a
memory's pin, a scan input, or the unit of the first named register that the
logic feeds), counts hold buffers in series, prints the worst hold path
through the longest chain of each place, and gives the clock arrival of each
register group at SS. The flat arrivals below come from the clock check's
reading of both levels (``scripts/clock_check.tcl`` set-up, r28's SPEF).

Hold buffers
------------

==========================================  =======  ==============
Place (top)                                 Buffers  Most in series
==========================================  =======  ==============
memory ports, and the wrappers' registers   1,985    11
scan chains (scan inputs of flops)          1,037    8
sample inputs into the ingress              960      11
APB (``u_apb`` and its ports)               633      7
arbitration (``u_control.u_arbiter``)       444      6
lane outputs into arbitration and control   280      11
estimate and report ports                   185      5
arithmetic and other                        61       6
broadcast into the lanes                    0        0
total                                       5,585
==========================================  =======  ==============

The lane's 741 are 536 on its scan chains and 178 on its data inputs
(``smp_data`` through the window's rounding into ``u_window``), the rest
single buffers.

None of the top's hold buffers stands on the broadcast into the lanes. The
top's paths into the lanes' pins keep 44.6 to 211 ps of hold at the top
(worst ``smp_data`` at shift FF), while each lane pads the same inputs
again, because its constraints let them change right at its clock edge
(input delay ``-min 0``). So the lane's 178 input buffers, 1,424 in the
engine, buy nothing that the top does not already give.

Most of the top's long chains are not needed once routed. Two examples, in
mode W::

    sample input: 11 in series from smp_data[48] to u_ingress.input_data[48]
      w_FF  library hold time 6.6, data arrival 379.1, slack (MET) 82.2
    memory input: 11 in series into u_estimator.u_data0.u_macro/wdata_in[55]
      w_FF  library hold time 50.0, data arrival 463.0, slack (MET) 110.8

2,512 hold buffers came in at the tree stage and another 3,346 at global
route, whose two rounds of hold repair found -48.6 ps at FF on the routes'
estimates. The detailed route then ended at +10.0 ps with 5,858, and the ECO
stage removed only 504 of them, because it looked only at paths under 30 ps
of setup. The chains were sized against clocks estimated before routing.

Clock arrival
-------------

Flat, in W at SS, ps (clock check's reading):

=======================================  ========  ===============  ======
Group                                    Mean      Range            Count
=======================================  ========  ===============  ======
lanes' registers                         447.9 to  441.8 to 459.0   28,808
                                         452.6
top's registers, ingress                 416.9     410.4 to 425.7   485
top's registers, arbitration             418.6     413.3 to 427.0   260
top's registers, control and CORDICs     413.1 to  408.5 to 423.7   930
                                         420.6
top's registers, estimator               411.0 to  407.8 to 425.9   2,003
                                         421.2
top's registers, APB                     411.5     408.5 to 415.0   147
memories' clock pins                     466.5     449.7 to 480.7   8
=======================================  ========  ===============  ======

The top's own registers spread by 19.2 ps (407.8 to 427.0 ps). The 72.8 ps
that the clock check gave for the top in r28 is the memories' clock pins,
which it counts with the registers: each memory hangs on a leaf of the
register tree through a buffer of its own, so it is clocked 30 to 65 ps
after the registers, while its model asks 50 ps of hold at every corner.
The top as a whole runs 34 ps ahead of the lanes. The tree stage balanced
its branch to the lanes' latency on estimated wires (466.4 against 477.9 ps,
within the 8 ps tolerance and a buffer's step), and routing took the top's
tree down by some 40 ps and the trunk to the lanes' pins by some 20 ps. The
layout's own extraction reads the top 10 ps later than the flat reading
(426.6 against 416 ps), the lanes alike.

Repair buffers
--------------

==========================================  ======  =====  ======  ======
Place (top)                                 Setup   Slew   Length  Total
==========================================  ======  =====  ======  ======
per-bin pass, FFT, tracker and CORDICs      4,101   269    53      4,423
lane outputs into arbitration and control   791     1,246  626     2,663
scan chains and scan ports                  1,221   610    110     1,941
broadcast into the lanes                    295     931    0       1,226
memory ports and wrappers                   498     366    115     979
arbitration                                 183     229    53      465
ingress and sample inputs                   108     312    35      455
APB                                         111     130    15      256
ports and other                             212     207    15      434
total                                       7,520   4,300  1,022   12,842
==========================================  ======  =====  ======  ======

12,953 repair buffers were in at placement (``6_place.def``), more than the
12,842 that the top ends with: repair at placement on ideal clocks left 7,642
for setup, 4,289 against slew and 1,022 for wire length, with wires estimated at the
platform's mean of M2 to M7 (32 ohm/um), while the top's long wires are
routed on M4 to M7 (12 to 20 ohm/um). The setup buffers in the arithmetic
split the loads of its wide nets. On the scan chains, repair split the next
flop's scan input off the nets that also carry data.

W at draw 0
-----------

The top's synthesis at the tool's default draw (seed 0), which release 1.2
must use, missed W by 285 ps after placement repair on the layout settings
of r28, on ``u_control.discarded`` to ``u_control.u_frequency.x[5]``. Of its
time 582.5 ps went to logic, 362.5 ps to buffers and 190.8 ps to wire, whose
669 um ran 3.4 times the 196.5 um between its ends (the router's path report,
quoted in the tools folder's log excerpts, section r29).

At a placement density of 0.45 the control's logic spread over the strip,
so the path ran 3.4 times its span and drove its wide selects through 14
buffers. The synthesis itself met W by its estimate within 8 ps.

Causes
------

* Memories clocked 30 to 65 ps after the registers, against a 50 ps hold.
* Hold repaired before routing against estimated clocks, with no removal
  afterwards of what routing left over.
* Lane inputs padded in all eight lanes for a hold that the top gives.
* The top's tree 34 ps ahead of the lanes after routing (flat), since the
  balance was made on estimated wires.
* Repair at placement on wires priced for the lower layers, and a placement
  spread too thin for the control's paths.

What the fixes took from this is in r30.

Not checked: the cells' placement against the floorplan's regions (the query
sorts by connection, not by position), and TT.
