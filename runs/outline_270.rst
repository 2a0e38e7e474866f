Partition outline of 270 x 138 um
=================================

Release 1.0 left the partition at 60.0% utilization against the 62% target.
The SRAM row set its width: 13 SRAMs of 16.72 um, six shared pin channels of
8.2 um between facing pin edges and a west channel of about 9.3 um. The cell
area alone would have fitted a core about 263 um wide.

What the channels held
----------------------

We counted the cells in each channel of the release 1.0 partition (routed
stage of commit 9298c79). The shared channels held no register at all, only
the SRAMs' pin escapes and the hold buffers on their inputs. The capture and
hold registers sit in the band under the row, at the channel's mouth.

==========================  ===========  =====  =========  ==============
Channel                     Width        Flops  Buffers    Cell area
==========================  ===========  =====  =========  ==============
West (log SRAM, pins)       9.29 um      482    1,307      313 um2 (40%)
Shared, six                 8.34 um      0      359-637    46-71 um2 (7-10%)
==========================  ===========  =====  =========  ==============

Each shared channel could therefore give up most of its width. Every micron
taken from them is six microns of partition width.

The outline
-----------

- The shared channels are 15 placement sites, 6.48 um between the pin edges
  (6.61 um with the snap of the SRAMs to the 0.432 um grid). Inside the 1 um
  halos that leaves 4.5 um of rows for the hold buffers.
- The row then needs 268 um, so the partition is 270 um wide, a multiple of
  the top's strap pitch. The west channel comes out at 9.72 um, a little
  wider than before.
- The height drops to 138 um, the lowest that the 150 um row pitch and the
  12 um channel limit allow. The core top stays on the 2.16 um grid, at
  136.08 um.

The first floorplan at this outline lost power straps. The strap pairs at the
channel ends were placed at fixed offsets from each channel's west edge (1.228
and 6.628 um), which suited 8.3 um channels. In the narrower channels the east
pair fell over the SRAM, and in two channels the west pair met a pair of the
regular 5.4 um pattern, and the grid generator dropped one of the two. The
floorplan now places each end pair by query: 0.3 um inside the rows, at least
0.6 um from any regular pair, and only where no regular pair already lies
within 1.2 um of that end. With the pairs flush against the rows, the grid
generator first removed their vias to the rails (PDN-0195 on 158 rows for
four channels). The 0.3 um inset cured that. One regular strap at the east
end of the first channel still loses its vias to the rails, as one did at
release 1.0.

Results
-------

The outline was judged at placement and global route and then routed, once.
Setup is repaired to a 15 ps margin in this run (see the run record on the
setup margin), which adds a little area. Flow figures come from
the flow's own timing reports, sign-off's from ``signoff run`` on the same
build.

=================================  ======================  ======================
Figure                             280 x 140 um (1.0)      270 x 138 um
=================================  ======================  ======================
Core                               38,257 um2              36,303 um2
Shared pin channels                8.34 um                 6.61 um
Utilization, placed                58.5%                   61.7%
Utilization, routed                60.0%                   63.5%
Cells and taps, routed             4,708 um2               4,796 um2
Channel cells, routed              46-71 um2 (7-10%)       42-73 um2 (8-13%)
Router violations                  0                       0
Flow setup, routed, SS             +3.2 ps                 +16.4 ps
Flow hold, routed, FF              not reported            +13.9 ps
Sign-off setup                     +8.5 ps                 +14.5 ps
Sign-off hold                      +10.7 ps                +10.9 ps
=================================  ======================  ======================

The routed utilization is measured by ``make check-utilization``, which runs
the floorplan check on the routed stage and holds it to the 62% target. Global
routing reported no congestion, and detailed routing ended with no violations
after its fifth pass, and sign-off's LVS, which traces the metal to every
SRAM pin, passed. The release 1.0 column is
from the release run of commit 9298c79; the 270 x 138 um column from the
build of commit 6cd34b9. The first sign-off run of the new partition passed
every check but ``record``, whose figures still were those of 280 x 140 um.

.. image:: fdb_bank_route_02.png
   :width: 600

Not checked
-----------

- Only one outline was tried, since it met the target and closed. Narrower
  channels (14 sites) or a 270 x 140 um outline (62.2% at the same area) were
  not run.
- The SRAMs' timing view is typical only, so slack into and out of them is an
  estimate.
