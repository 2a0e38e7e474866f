Both levels, release sign-off run from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 1bd59c1
into an empty build folder: both flows from the committed files, the own
checks, then sign-off on the partition and on the top, each with ``--record``.
The layout is the one of commit f8b1237. Only the locked limits (the outline
goals on ``die_area_um2``), the pending list and the sign-off target changed
since, and the flows gave the same databases.

Verdicts
--------

- ``fdb_bank``: SIGNOFF PASS, 28 checks passed, record among them against
  its earlier row.
- ``oregano_fdb``: 28 checks passed, ir open under its ``tool:`` row, and
  record failed::

      FAIL  record       0 of 1 items passed, 0 s
              fail pending/*: nothing fails under the pending row oregano_fdb:record: remove the row
              note: 18 figures were written to runs/signoff.csv, not compared

  The run wrote the top's figures, so the row had nothing left to hold. It
  was removed in commit a346f22, with the figures committed.
  The top's whole run was then repeated on the same build at commit a346f22
  (133 min at -j 8)::

      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF OPEN oregano_fdb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal the first run's (setup +2.6 ps, hold +4.7 ps, 774.2 mW,
  the same IR figures), and ``make check-ir-distributed`` ran on its reports.

The own checks of the same run passed (floorplan and scan targets, four-state
reset, scan shift through all 162 chains of the top and 15 of the partition,
flat timing), except ``make check-ir``, which restates sign-off's lumped IR
figures and fails on 16 of 18 items (worst 6.07%).

Timing
------

=====================  ==========  ==========  ==========  ==========
Level, mode            Setup, SS   Setup, FF   Hold, SS    Hold, FF
=====================  ==========  ==========  ==========  ==========
fdb_bank, func         +8.5 ps     +100.3 ps   +17.6 ps    +10.7 ps
fdb_bank, shift        +7,244 ps   +7,351 ps   +17.6 ps    +10.7 ps
oregano_fdb, func      +2.6 ps     +213.5 ps   +27.2 ps    +4.7 ps
oregano_fdb, shift     +152.5 ps   +402.6 ps   +25.7 ps    +10.3 ps
=====================  ==========  ==========  ==========  ==========

The five worst setup paths and the worst hold path of each level, mode and
corner, with depth and cause, are in ``worst_paths.rst``.

The top's thin setup margin
---------------------------

The worst path runs from the aging scanner's expired flags to the sequencer's
entry register (``u_aging.expired[45]`` to ``u_sequencer.e1[64]``, 11 cells,
three of them repair buffers). The data path itself takes 559 ps, but the
launching flop sits on a leaf 98 ps later than the capturing one (807.5 ps
against 709.5 ps of insertion delay at SS), and the common part of the two
clock paths gives back only 24.6 ps::

    0.8075 ^ u_aging.expired[45]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    1.3662 ^ u_sequencer.e1[64]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
    1.4185 ^ u_sequencer.e1[64]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
    0.0246    clock reconvergence pessimism
    0.0026    slack (MET)

It is not alone. At SS, 4 endpoints lie under 10 ps and 18 under 15 ps,
most of them in the sequencer and the dispatch stages, because every setup repair of the
top's flow runs with a margin of 0. Flat timing of both netlists
(``make check-flat``) puts the same path at +1.4 ps and a second one,
``u_sequencer.q_valid[6]`` to ``q_blocked[49]`` in the issue loop, at +1.8 ps,
where sign-off reads +22.8 ps at that endpoint.

What we would try next, in this order:

- Repair setup with a margin of 15 ps after the clock tree and after routing.
  This spreads the wall of near-zero paths, at the cost of area and a hold
  repair on the same endpoints, whose worst (``req_src_data[49]``, +4.7 ps at
  FF) has little room.
- Delay the leaf that clocks ``u_sequencer.e1`` by about 15 ps with one buffer
  on its net (useful skew). The worst path out of ``e1`` has +35.0 ps of setup
  (to ``e2_overlap[11]``), and the worst hold into ``e1`` is a scan hop at
  +14.9 ps at FF, which the added latency eats by the same amount, so this
  needs the hold repair to follow.

Neither was done. Every path meets setup at sign-off and in flat timing in
both modes, the RTL and the layout are frozen, and each change to the routed
top needs another whole sign-off run of more than two hours. The margin left
is within the clock's 21 ps setup uncertainty, which the specification sets
on top of the 5% OCV.

Sequencer issue loop
--------------------

Sign-off's timing file gives the worst path per endpoint. At SS in ``func``,
the worst path into a register of the issue loop that also starts there is
+37.0 ps (``q_count[3]`` to ``q_valid[9]``). The worst path into the loop's
registers from any start is +12.8 ps (``retire_slot[1]`` to
``q_blocked[25]``, the pending list's retire clearing a blocked bit). A loop
path hidden behind a worse one at its endpoint lies between the two. The
placed figure that the README gave before was from the flow's own report at
placement.

IR
--

The analysis read the same figures as before, VSS 4.45% at ``u_bank_b3`` and
VDD 2.17% at ``u_bank_b2``::

    fail drop/VDD: 2.1663 % (at most 1.6), 15.2 mV at u_bank_b2 (145.005, 73.929)
    fail drop/VSS: 4.4481 % (at most 1.6), 31.1 mV at u_bank_b3 (574.995, 73.545)

Its current map shows where the current enters. On every M6 pin of
``u_bank_a0`` the VSS current flows only towards x = 145.005 um, the middle
of each pin shape, and the largest M6 segment current more than 5 um from that
line is 0.6 mA. The own check was first calibrated against these figures, and
that showed two faults in it:

==========================================  ===============  ===============
Own check, partitions drawn at the centre   VDD vs sign-off  VSS vs sign-off
==========================================  ===============  ===============
V6 bar as one cut, M8 and M9 at own value   +20 to +22%      +1.5 to +2.0%
V6 bar as eight cuts (the kit's classes)    about -3%        about -6%
and M8, M9 at M7's sheet resistance         +4.9 to +6.7%    +2.5 to +3.2%
==========================================  ===============  ===============

The first row missed by 20% on VDD, where the centre line falls on a via
column, so the via resistance weighs most. With the via counted as the kit
counts it and the thick straps given the higher sheet resistance, so that
they err high, the check is within 7% everywhere. Spread over the vias, and
with the drop below M7 taken from the analysis' map, it gives the table in the
specification (IR at sign-off): at most 1.48% (VDD, top's own cells) against
1.6% at the workload, and 1.85% against 3% at 1.25 times peak.

Not run or not judged
---------------------

- The typical corner's paths are not listed.
- Sign-off's timing files hold one path per endpoint, so the issue loop's
  slack is a range, not a single path.
