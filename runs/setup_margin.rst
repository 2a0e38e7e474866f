Setup margin of release 1.1
===========================

Release 1.0 closed setup at +3.0 ps at the top's sign-off and +1.1 ps in flat
timing, with 15 endpoints under 10 ps at the slow corner, because every setup
repair after the clock tree ran at a margin of 0. We now repair setup to a
margin of 15 ps on both levels:

- after the clock tree (the partition had 10 ps, the top 0);
- at global route, before detailed routing (both 0 before);
- in the rounds of repair on the extracted routed stage (both 0 before);
- at the top's placement (0 before; the partition keeps 15 ps there too).

Hold keeps the margins of 1.0: 10 ps after the tree and at global route, and
10 ps (partition) and 3 ps (top) on the extracted routed stage.

The partition reached +16.4 ps in the flow on its first run at the new
outline, with no endpoint under 10 ps.

The top's input port path
-------------------------

The top's first run ended at +9.5 ps on one endpoint, all others at +15.5 ps
or more::

    slack_ps depth startpoint endpoint
         9.5     7 req_dst_data[26] u_dispatch_b.s1_data[26]$_DFF_P_/D
        15.5     6 u_merge_a.res_data[12]$_DFF_P_/QN res_src_data[12]

The path is the input port, its port buffer and six hold buffers, which hold
repair after the clock tree put there on placement wires. At the slow corner
each BUFx4 takes 40 ps, at the fast one 16 ps. On the routed wires the fast
corner then had 38.8 ps of hold in hand, more than two buffers' worth, but
setup repair never takes a hold buffer out. In two trial runs of the routed
repair, a higher price on period (the program's area-for-period setting at 10)
and a repair that takes any gain and moves register clocks both left the path
at +7.1 ps in the repair's own estimate, and a pass that only removes buffers
removed none.

The top's routed ECO now has a scripted step for such paths. For every input
port path under the setup margin it reads the path at the slow corner and at
the fast one, and takes out the path's buffers that the repairs may change,
the fastest first, until the slow-corner estimate reaches the margin, each
only while the fast corner keeps 10 ps of hold. The nets are then placed and
routed again before the hold repair of shift mode. On this run it took out one
buffer (``hold42755``)::

    port path to u_dispatch_b.s1_data[26]$_DFF_P_/D: 1 of 6 buffers taken out,
    about 41.4 ps setup and 33.8 ps hold left

Results
-------

Figures from the flow's reports of the build of commit 6cd34b9 and from
``make check-flat`` on the same build. Endpoints are counted under 10 ps at
the slow corner in functional mode.

===============================  ===============  ===============
Figure                           Release 1.0      Commit 6cd34b9
===============================  ===============  ===============
Partition, flow setup            +3.2 ps          +16.4 ps
Partition, flow hold (FF)        not reported     +13.9 ps
Top, flow setup                  +1.8 ps          +15.5 ps
Top, flow hold (FF)              not reported     +9.4 ps
Flat setup                       +1.1 ps          +13.6 ps
Flat hold (FF)                   +9.7 ps          +9.4 ps
Flat shift setup                 +105.2 ps        +75.5 ps
===============================  ===============  ===============

At sign-off
-----------

Sign-off of the same layout (development build of commit 9b0ac47, each level
with ``--record``) gives, in functional mode at SS:

==========================  ===========  ===============  ===========
Level                       Worst setup  Under 10 ps      Worst hold
==========================  ===========  ===============  ===========
Partition                   +14.5 ps     0                +10.9 ps
Top                         +7.6 ps      2                +9.4 ps
Flat, sign-off extraction   +8.7 ps      \-               +9.4 ps
==========================  ===========  ===============  ===========

The top misses the aim of +10 ps on two endpoints::

    slack  max  0.007624  u_bank_a1/lg_wdata[125]  u_log.lg_wdata[125]$_DFF_P_/QN
    slack  max  0.009007  u_dispatch_a.g_entry[2].u_cg.u_icg/ENA  u_sequencer.ptr[0]$_DFFE_PP_/QN

Timed by the flow with sign-off's own parasitics in place of the flow's, the
first path reads +7.5 ps instead of +33.4 ps, and the second +8.7 ps instead
of +17.0 ps, so the difference lies in the extraction, not in the timing. On
the first path the data takes 6.8 ps longer with sign-off's parasitics, but
the launching register's clock arrives 45.3 ps later and the partition's
clock pin only 27.2 ps later. Along the clock tree the trunk nets carry 11 to
16% more capacitance in sign-off's extraction (``clkbuf_0_clk`` 22.5 against
20.2 fF, ``clkbuf_1_0_0_clk`` 21.3 against 18.4 fF), and each level of the
tree adds 2 to 8 ps. The flow repaired these paths to its margin against
its own figures.

We then extracted the top's routed stage (``9_eco``) in scratch sessions and
timed both paths in the flow's timing session on each result:

==============================================  ===================  ====================
Extraction                                      ``lg_wdata[125]``    ``g_entry[2]`` ENA
==============================================  ===================  ====================
The flow's (layout program, platform rules)     +33.4 ps             +17.0 ps
The same, every net priced exactly              +33.4 ps             +17.0 ps
The same, with cut resistances on the vias      +33.4 ps             +17.0 ps
The same, with resistance from the LEF          +27.0 ps             +14.9 ps
OpenROAD, platform rules, no via resistance     +28.0 ps             +18.3 ps
OpenROAD, platform rules, via resistances       +7.5 ps              +8.7 ps
Sign-off's own                                  +7.5 ps              +8.7 ps
==============================================  ===================  ====================

The via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7, the platform's values) account for about 20 ps of the first
path's 26. The layout program's extraction leaves them out, and setting them
on the technology's cut layers does not change its result. The rules file
holds no via values.

Extraction with via resistance
------------------------------

Since commit bff9fc9 every routed timing of the flow reads OpenROAD's
extraction with the platform's via values (``flow/common/extract.tcl``; the
tools' README gives the comparison that led to it): the stage reports, the
partition's timing views, the hand-off parasitics and views, and through them
flat timing and the correlation check. The layout program's own repair rounds
on the routed stage still extract without the vias, so the top's ECO follows
them with up to three rounds that extract with the vias, repair setup to the
15 ps margin on that extraction (``repair_timing -setup``) and route the
changed nets again, and then repairs functional hold once more on the layout
program's extraction. The partition's ECO is unchanged.

The partition's views moved by about 5 ps (its clock tree is slower with the
vias, so the setup values at its inputs fell: ``lg_wdata[125]`` from -133.3
to -138.8 ps at the smallest slew). The top was built again from synthesis
on the new views and came out as a different layout. On the build of commit
bff9fc9, its routed repair ended at +15.2 ps by its own extraction, and the
first round with the vias read +19.6 ps of setup and +9.8 ps of hold, so no
round had to run. The worst path of the earlier layout
(``u_log.lg_wdata[125]`` to ``u_bank_a1``) has +156 ps on this one, since
the launching register's clock and its four repeaters lie elsewhere.

=============================================  ================  ================
Figure, build of commit bff9fc9                 Setup (SS)        Hold (FF)
=============================================  ================  ================
Partition, flow report with vias                +19.7 ps          +10.9 ps
Top, flow report with vias                      +22.6 ps          +9.8 ps
Top, the layout program's extraction            +15.8 ps          not read
Flat timing, functional                         +22.6 ps          +9.8 ps
Flat timing, shift                              +130.3 ps         +9.8 ps
Top, sign-off slack, functional                 +23.3 ps          +9.8 ps
=============================================  ================  ================

The top's flow report and sign-off now agree within 0.7 ps at the worst
endpoint (``u_sequencer.p_count[0]``, +23.4 ps in the flow's report). The
partition's flow report reads +19.7 ps at ``u_update_gate``'s enable, which
sign-off reads at +14.5 ps on the same layout as before. That endpoint is an
input port path into a clock gate; where the 5 ps between the two arise was
not looked into. The sign-off figures are those of
the top's run with ``--only`` on the timing and figure checks; the release
run gives the full runs.

Not checked
-----------

- The step judges by the timing of the session and the extraction of the
  round, and its result is seen only in the reports that follow.
- Slack into and out of the SRAMs rests on their typical view and is an
  estimate.
