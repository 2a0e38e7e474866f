Top, whole sign-off run with the narrow M9 straps
=================================================

Layout of commit f8b1237: the top's flow with every input port buffer kept
(the placement script now reads each new buffer's name back from its port's
net) and four 2 um M9 straps under each bump pad. The grid generator had left
out every other strap of the seven at 1 um spacing, without a message, so the
floorplan now stops unless every bump column holds all of its straps; it
stopped on straps 3.2 um apart before they were set 4.08 um apart.

Flow reports of the routed ECO stage (slow corner unless named):

==========================  ==================
Figure                      9_eco
==========================  ==================
Setup, slow corner          +1.4 ps
Hold, slow corner           +7.4 ps
Hold, fast corner           +8.6 ps
Router DRC violations       0
Cell area                   11,896 um2
Clock latency, ``clk``      769 to 802 ps (top's registers)
==========================  ==================

Whole sign-off run on that layout, with the partition's whole run of the same
commit (SIGNOFF PASS): 26 checks passed, among them

- slack: setup +2.6 ps (func, slow), hold +4.7 ps (func, fast), 39 of 39
  items; shift setup +152.5 ps, hold +10.3 ps;
- electrical: every input port has its own buffer, the reset inputs included;
- drc: nothing judged is found, with the M9 straps at 2 um;
- power 774.2 mW, routing with no router violation, lvs, clocks, crossings.

drc and levels failed only because their pending rows had nothing left under
them; both rows are gone. record is open until a run with ``--record``.

ir is open. The analysis draws each partition's whole current (92.7 mW) at
one node at the instance's centre:

=====  ==========================  ==========================================
Rail   Partition node              Top's own cells
=====  ==========================  ==========================================
VDD    2.17% (15.2 mV), u_bank_b2  worst 16 mV in the channel under a centre
VSS    4.45% (31.1 mV), u_bank_b3  same
=====  ==========================  ==========================================

Along the bottom channel the VSS drop of the top's cells rises from 0.1 to
0.2 mV at a partition's edges to 16.3 mV under its centre (x = 145 and
575 um), within about 40 um of it: the current enters the grid at one point.
The partition draws it through 1,430 VDD and 1,456 VSS V6 vias from the top's
M7 straps to its M6 pins, spread over its whole area.

The own check ``make check-ir-distributed`` solves the routed M7 to M9 grid
from the same bump points with each partition's current shared among those
vias, and the top's cells at their sign-off power:

=====  ===================  ================  ================================
Rail   Partition sites      Top's own cells   Restated at 1.25 x with the
                                              partition's worse rail, 0.405%
=====  ===================  ================  ================================
VDD    5.98 mV (0.855%)     6.48 mV (0.925%)  at most 1.574% (limit 3%)
VSS    5.32 mV (0.760%)     3.87 mV (0.553%)  at most 1.456% (limit 3%)
=====  ===================  ================  ================================

That check leaves out the drop below M7 in the top's own cells (their via
stacks and M1/M2 rails). ``make check-ir``, which restates sign-off's own
figures, fails on the lumped figures: 16 of 18 items over 3%, worst 6.07% at
u_bank_b3 VSS.

Flat timing on this layout (``make check-flat``): setup +1.4 ps at the slow
corner, hold +8.9 ps at the fast corner in ``func``; shift setup +156.2 ps,
hold +10.2 ps.

.. image:: oregano_fdb_route_02.png
   :width: 600
