r19: M5 straps every 5.4 um at the top, against the static drop of r18
======================================================================

The top's whole sign-off run in r18 failed static IR drop on VDD alone::

    fail drop/VDD: 2.3097 % (at most 2), 16.2 mV at clkbuf_2_0_0__05955_ (48.978, 94.77)
    drop/VSS: 1.5994 % (at most 2), 11.2 mV at u_data0_clock19248 (48.978, 30.24)

Both worst points sit at x = 48.98 um, at the west end of a row segment
just east of the register files, where the new clock tree of r17 put a
clock buffer and a memory's clock buffer. The top's rails reach the grid
only through the M5 straps, which stood every 10.8 um and are cut over the
memories and their halo. The rail from the first strap east of the
memories back to the row's west end carried the current of those buffers
on M1 and M2 alone. r16 had its worst point on the same column (1.78% at
x = 49.0 um), with smaller cells there.

The straps now stand every 5.4 um, so no rail end is more than about 5 um
from a strap. The top was built again from the grid on, in the build of
r17 (the same netlist as r18):

===========================  =================  =================
Top                          r18 (10.8 um)      r19 (5.4 um)
===========================  =================  =================
flow, W at SS after ECO      +29.8 ps           +9.0 ps
flow, mux at SS after ECO    +19.7 ps           +8.9 ps
flow, hold at FF             +14.3 ps           +11.6 ps
router violations            0                  0
drop, VDD                    2.31% (whole run)  1.05% (see below)
drop, VSS                    1.60% (whole run)  1.17% (see below)
===========================  =================  =================

The r19 figures come from ``signoff run --only power,ir`` on that layout.
That run counted the power of the cells and the memories but none of the
lanes (78.9 mW against 168.1 mW in r18), because the lanes' power is only
known to a whole run, so its drop is lower than a whole run would give. The
lanes lie in the east, far from both worst points, but their current also
flows through the top's M6 and M7, so the figures above are not a pass.

The denser straps cost setup: 20.8 ps in W at SS and 10.8 ps in mode mux,
both still met in the flow. Sign-off's slack check, flat timing and the
clock check were not run on this layout. The next whole run of
``make signoff`` judges it.
