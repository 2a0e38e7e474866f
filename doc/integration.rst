=================
Integration notes
=================

Oregano-FDB is a hard block of about 720 x 600 um. The ingress pipeline abuts
its west edge, which carries the four lookup buses. Clock, resets, the register
ring and the scan chains enter on the south edge, and the supply comes only
from the bumps above the block. These notes are for the chip's integration. The
port behaviour is in Interfaces and the design in the Specification.

The outline, 720 x 600 um, is fixed at RTL freeze (RTL of commit 2e5e491), and
the pin windows and bump count below follow from it.

West edge
=========

The ingress pipeline's bus ports face ours across the west edge. Each copy's
buses use one pin window centred on the channel between two partition rows,
because that is where stage 1 and stage 13 registers sit.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Window
     - Channel
     - Pins, north to south
   * - source
     - between rows 1 and 2 (copy A)
     - ``req_src_valid``, ``req_src_data[79:0]``, ``res_src_valid``,
       ``res_src_data[31:0]``
   * - destination
     - between rows 3 and 4 (copy B)
     - ``req_dst_valid``, ``req_dst_data[79:0]``, ``res_dst_valid``,
       ``res_dst_data[31:0]``

- Data bits run from the most significant bit in the north to bit 0 in the
  south.
- Consecutive pins are 0.08 um apart and alternate between M4 and M6, so a
  window of 114 pins spans 9.04 um of the 10 um channel.
- The pin table of the top's floorplan holds this order, and the floorplan
  script stops if a port is missing from it. The ingress pipeline must place
  its matching pins in the same order so that the buses abut without crossing.

Timing at the west edge
-----------------------

Both sides of the boundary run on ``clk``, and the budgets count from the mean
clock arrival at our port registers. The chip's clock tree must bring the
ingress pipeline's boundary registers to that same mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Direction
     - Budget outside the block
     - Budget inside the block
   * - requests in
     - data at our pin at most 280 ps after the clock edge, at least 0 ps
     - 709 - 280 - 21 = 408 ps to the stage 1 register
   * - results out
     - 320 ps from our pin to the ingress register, setup included
     - 709 - 320 - 21 = 368 ps from the stage 13 register's clock pin
   * - hold
     - at least 0 ps on both sides
     - 8 ps uncertainty

Our inputs are timed against a BUFx4_ASAP7_75t_L driver, and our outputs drive
4 fF. A stronger load or a weaker driver on the ingress side must be covered
by its own budget. The lookup latency is 13 cycles from the request's sampling
edge to the result's, with no back-pressure in either direction.

South edge
==========

South pins are on M5, 0.24 um apart, within the spine's 150 um so that they
meet the ring node and the reset synchronizers at the spine's foot. The control
group is centred on the spine's centre line (x = 360 um), the scan inputs lie
to its west and the ring and scan outputs to its east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Pins, west to east
   * - scan inputs
     - ``scan_in[0]`` to ``scan_in[161]``
   * - control
     - ``rst_n``, ``clk``, ``scan_en``
   * - ring
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
   * - scan outputs
     - ``scan_out[0]`` to ``scan_out[161]``

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - func
     - shift
     - Budgets at the ports
   * - ``clk``
     - 709 ps
     - 10 ns
     - as above on the west edge, 2.5 ns on every port in ``shift``
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - 2.5 ns in and out on ``ring_*``

- ``clk`` and ``ring_clk`` are asynchronous to each other. The block crosses
  between them internally, and the chip needs no relation between them.
- Every byte leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles after it
  arrives on ``ring_in_*``, so each of our nodes adds two cycles to the ring's
  round trip.
  The next node of the ring samples them on its own ``ring_clk``, which must
  be the same clock with a skew that fits the 2.5 ns budgets.
- ``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each must be
  held low for at least 16 cycles of its own clock with both clocks running.
  Either may be asserted alone. Each has its own synchronizer inside the block
  (the ring's inside the ring node), so the chip needs none.
- Clock uncertainty for the chip's timing: ``clk`` 21 ps setup and 8 ps hold,
  ``ring_clk`` 150 ps and 8 ps.

Bump map and power grid
=======================

The block draws its supply only from the bumps above it, on a 50 um pitch.
Coordinates are from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Columns (x, um)
     - Bumps
   * - VDD
     - 60 + 100i, i = 0 to 6 (the centre line x = 360 included)
     - 84
   * - VSS
     - 10 + 100i, i = 0 to 7
     - 96

Every column has bumps at y = 25 + 50j um, j = 0 to 11, with 16 um pads. The
chip's bump array must coincide with this map, so the block is placed with the
chip bump nearest its lower-left corner at (10, 25) um in block coordinates,
on a VSS column.

- Inside the block, four M9 straps 2 um wide run under every bump column,
  within the pad's 16 um; M8 straps 1.5 um wide run across, one of each rail
  every 5 um; and M7 straps, one of each rail every 5 um, feed the
  partitions' M6 pins and the spine's rails. The pattern is mirror-symmetric
  about x = 360.
- M8 and M9 carry power only over the whole block, and the chip must route no
  signal on them there. Our signals stay on M1 to M7.
- The block's static drop is held to 3% per rail at 1.25 times peak power,
  from the bumps down, shared as 1% in the partitions and 2% in the top. Drop
  in the package and above the bumps is the chip's.
- The power estimate is about 1 W at the line-rate workload (1.6 A at
  0.63 V). It rests on the SRAM's typical-only view and a cell count before
  synthesis, so it is an estimate until the workload run gives the activity.

Scan
====

- 162 chains, each of at most 400 flops and on one clock. There is no
  compression, because the chip's test controller feeds the chains directly.
- Chains 0 to 119 are the partitions' (15 each, instance order ``u_bank_a0``
  to ``u_bank_a3``, then ``u_bank_b0`` to ``u_bank_b3``), chains 120 to 157
  the top's ``clk`` chains and 158 to 161 its ``ring_clk`` chains. The counts
  follow the frozen RTL's flops.
- Shift runs at 100 MHz on both clocks with ``scan_en`` high and both resets
  held inactive. The reset synchronizer flops are not on any chain.
- Chains use SDFH flops, whose output is inverted, so a chain may invert its
  data.
- In functional mode ``scan_en`` must be held low. ``scan_out`` carries no
  functional data.

Views delivered
===============

The block is delivered from its repository by make, which builds every view
from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - merged layout of the top with the eight partitions and 104 SRAMs
   * - LEF
     - abstract of the top, pins and obstructions, M1 to M9
   * - Liberty
     - timing view of the top at the slow and fast corners, ``func`` mode
   * - netlist
     - routed Verilog netlist of each level, scan stitched
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of the top in ``func`` and ``shift``
   * - pin order
     - the west and south pin table above
   * - bump map
     - bump locations and rails, as used for the IR analysis

The timing view takes the SRAMs from their typical-only Liberty with a 10%
derate, so its figures inside the block are estimates. The SRAM's own LEF, GDS
and Liberty are the platform's and are not part of the delivery.
