Release 1.0: both levels from a clean checkout of commit 9298c79
================================================================

``make -j 2 THREADS=8 signoff`` from a fresh clone of commit 9298c79 into an
empty build folder: synthesis, both layout flows, the hand-off views, the own
checks, sign-off on the partition and on the top (``-j 8`` each), then
``make check-ir``, ``make check-ir-distributed`` and ``make check-handoff``.
The whole target took 2 h 47 min, 2 h 21 min of it in the top's sign-off run.
Each level was also run with ``signoff run signoff/NAME.toml --release`` into
its own output folder, on the same build.

Commit 9298c79 draws the partition's M6 supply straps in its abstract as one
pin shape per via site of the top's M7 straps. The top's layout changed with
the new abstract (placement differs); the partition's layout did not.

Verdicts
--------

- ``fdb_bank``, plain run::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``fdb_bank``, ``--release`` (``-j 2``): SIGNOFF PASS, 29 passed, the same
  figures.
- ``oregano_fdb``, plain run::

      PASS  ir           2 of 2 items passed, 6348 s
      PASS  routing      6 of 6 items passed, 8456 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS oregano_fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``oregano_fdb``, ``--release`` (``-j 12``, run alone after the plain run;
  a first try beside the plain run was stopped by the kernel for lack of
  memory)::

      PASS  ir           2 of 2 items passed, 5665 s
      PASS  routing      6 of 6 items passed, 7586 s
      SIGNOFF PASS oregano_fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal the plain run's (setup +3.0 ps, hold +9.6 ps, 774.2 mW,
  VDD 0.915%).

The own checks of the same run passed: the floorplan and scan targets of both
levels, the four-state reset simulation, the scan shift simulation through all
15 chains of the partition and 162 of the top, flat timing, ``make check-ir``
(worst 1.144% at 1.25 x peak, the top's own cells on VDD),
``make check-ir-distributed`` (VDD 1.519%, VSS 0.755% against 1.6%) and
``make check-handoff`` (733 and 575 ports, three Liberty views each).

Timing
------

=====================  ==========  ==========  ==========  ==========
Level, mode            Setup, SS   Setup, FF   Hold, SS    Hold, FF
=====================  ==========  ==========  ==========  ==========
fdb_bank, func         +8.5 ps     +100.3 ps   +17.6 ps    +10.7 ps
fdb_bank, shift        +7,244 ps   +7,351 ps   +17.6 ps    +10.7 ps
oregano_fdb, func      +3.0 ps     +208.3 ps   +26.7 ps    +9.6 ps
oregano_fdb, shift     +103.2 ps   +388.7 ps   +26.7 ps    +9.6 ps
=====================  ==========  ==========  ==========  ==========

Flat timing of both netlists (``make check-flat``): func setup +1.1 ps at the
slow corner (``u_log.lg_wdata[103]`` to ``u_bank_b3/s4_lg_wdata[103]``, across
the partition's edge), func hold +9.7 ps at the fast corner
(``u_log.lg_row[5]`` to the scan input of ``u_log.head[9]``), shift setup
+105.2 ps and hold +9.7 ps.

The top's setup margin stays thin: at SS, 15 endpoints lie under 10 ps and 28
under 15 ps. The worst, ``u_dispatch_a.s1_data[36]`` to
``u_dispatch_a.s2_bucket[23]`` (+3.0 ps), carries the lookup key 304 um east
from the west edge into the bucket hash, and its launching leaf is 97 ps later
than the capturing one. The causes of the five worst paths of each level, mode
and corner are in ``worst_paths.rst``.

IR drop
-------

Sign-off's analysis of the top, fed at the bumps::

    drop/VDD  0.915 % (at most 1.6), 6.4 mV at hold30330 (0.297, 449.01)
    drop/VSS  0.583 % (at most 1.6), 4.08 mV at clkbuf_14_9__f_clk (320.058, 453.6)

At the partitions it reads 0.87 to 0.94 mV (VDD) and 0.78 to 0.81 mV (VSS).
With the straps drawn as one pin shape each, the release run of commit 1bd59c1
read VSS 4.45% and VDD 2.17%, because the analysis then drew each instance's
current along one line across its centre.

The own solver, drawn as the analysis draws it, reads 0.24 to 0.27 mV (VDD)
and 0.36 to 0.42 mV (VSS) above the analysis at the partitions, inside the
0.5 mV floor of its calibration but 27 to 53% in proportion. With each
partition's current shared among its V6 vias, it gives at most 0.867% (VDD,
``u_bank_a0``) and 0.755% (VSS) at a partition and 1.519% at the top's own
cells (VDD, the same hold buffer at the west edge). The specification's IR at
sign-off holds the per-instance table.

Clocks
------

Port registers within their mean arrival (sign-off clocks): the partition
13.8 ps (SS) and 13.8 ps (FF); the top 10.2 ps (SS) and 10.4 ps (FF) on
``clk``, 3.8 ps and 5.3 ps on ``ring_clk``. Clock slew at most 27.5 ps
(partition) and 26.2 ps (top) against 60 ps.

Power
-----

774.2 mW at the workload (TT): 742.0 mW in the eight partitions at 92.75 mW
each from the partition's own run, 32.2 mW in the top's own logic.

Hand-off
--------

``build/handoff`` holds both levels' GDS, LEF, netlist, Liberty and SPEF at
the slow, typical and fast corners, and the SDC of both modes, listed in
``manifest.tsv`` with stage, commit 9298c79 and checksum.
