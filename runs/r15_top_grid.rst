r15: the top's power grid over the memories
===========================================

r13 read a static drop of 5.1% at the register files, against the top's 2%.
Sign-off's ``ir`` check draws each memory's whole current from one node at
its centre, and the memories' M4 supply pins are 0.096 um wide. With the
memory grid's M5 straps 5.4 um apart, the current crossed up to 2.7 um of
pin, and the M6 and M7 straps (10.8 and 21.6 um apart) then carried the 40
mA of the memory columns to few M7 pins. Standard cells beside the memories
read up to 19.5 mV, the lanes under 0.3 mV.

Three grids were built through the whole flow and judged by sign-off's
``grid``, ``power`` and ``ir`` checks alone (``--only grid,power,ir``), each
from its own build folder:

====  ==========================================  ============  ===========  ============
Grid  Memories; top M6 and M7                     Drop VDD      Drop VSS     Router
====  ==========================================  ============  ===========  ============
r13   M5 0.12 um every 5.4 um; 10.8 and 21.6 um   5.10%         4.90%        clean
A     M5 every 0.54 um and M6 every 2.16 um of    42.3%         35.9%        24 cut
      their own, joined to M7; 10.8 and 21.6 um                              spacing
B     M5 0.12 um every 0.54 um; 5.4 and 10.8 um   1.87%         2.11%        clean
C     M5 0.216 um every 0.864 um; 5.4 and 5.4 um  1.81%         1.69%        clean
====  ==========================================  ============  ===========  ============

In grid A the memories' own M6 made pdngen cut the top's M6 over them, so
their straps reached M7 only through stray vias at the halo's edge, which
also broke the V6 cut spacing next to the top's vias. Grid C passes with the
worst points beside the register files (12.6 mV at ``load_slew5848``, x =
48.8 um) and is the top's grid from now on. Its layout met setup by 10.1 ps
and hold by 10.9 ps in the flow's own timing, with no router violation.
Power in the W workload was 78.6 mW (at TT, memories at the specification's
figures).

Not checked here: the rest of sign-off on these layouts, which r16 runs on
the final one.
