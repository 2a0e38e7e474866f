Release 1.1: both levels from a clean clone of commit 229f555
=============================================================

This record holds the release run of release 1.1, the layout of commit
f0b70e7 as built again from the committed files, and the comparison of
releases 1.0 and 1.1.

What was run
------------

``make -j 2 THREADS=8 SIGNOFF_CORES=12 signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of commit 229f555 into an empty build folder: synthesis, both
layout flows, the hand-off views, the own checks, sign-off on the partition
and then on the top (``-j 12`` each, each alone on the machine), then
``make check-ir``, ``make check-ir-distributed`` and ``make check-handoff``.
The whole target took 3 h 20 min, 2 h 52 min of it in the top's sign-off run.
Sign-off is version 1.6d.

The final DEFs have the same checksums as those of the release run of commit
d52c2cf and of the build of commit f0b70e7: ``d84253a7...`` (partition) and
``f4683b12...`` (top). The own checks passed::

    reset check: 7 ports, 600 core cycles after release
    PASS utilization: 63.5% of a 36303.0 um2 core, within 62-67%
    scan shift: 15 chains, 462 shifts, 0 failed
    scan shift: 162 chains, 463 shifts, 0 failed
    FLAT TIMING PASS
    CORRELATION PASS: every boundary endpoint within 10 ps

The own equivalence check (``make equiv-fdb_bank equiv-oregano_fdb``) ran on
the same build after its layout flows had ended and ends ``EQUIVALENT`` on
both levels (6 s and 23 s).

Verdicts
--------

- ``fdb_bank``, ``--release``::

      PASS  mutants      2 of 2 items passed, 771 s
      PASS  ir           2 of 2 items passed, 897 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``oregano_fdb``, ``--release``::

      PASS  slack        39 of 39 items passed, 4120 s
      PASS  power        4 of 4 items passed, 4646 s
              note: each fdb_bank counts with the 92.55 mW of its own run
      PASS  constrained  19 of 19 items passed, 7115 s
              note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, scan_en
      PASS  ir           2 of 2 items passed, 8410 s
      PASS  routing      6 of 6 items passed, 10291 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS oregano_fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The figures equal those of the release run of commit d52c2cf on the same
  layout, power now among the recorded figures met: setup +16.8 ps (func,
  SS), hold +10.3 ps (FF), 772.89 mW, IR VDD 0.913% (6.39 mV at
  ``clkbuf_leaf_330_clk``) and VSS 0.558% (3.91 mV at
  ``clkbuf_leaf_329_clk``), 15 exceptions over 49,776 endpoints.

- Own checks on these runs::

      PASS ir restated: worst 1.142% at oregano_fdb VDD (limit 3.0% at 1.25 x power)
      PASS VDD: worst 8.14 mV = 1.162% against 1.6%
      PASS VSS: worst 5.47 mV = 0.781% against 1.6%
      IR DISTRIBUTED PASS
      handoff ports oregano_fdb: PASS, 575 ports, 3 Liberty views
      handoff ports fdb_bank: PASS, 733 ports, 3 Liberty views

Timing
------

From the figures of these sign-off runs, worst slack over all path groups:

=====================  ==========  ==========  ==========  ==========
Level, mode            Setup, SS   Setup, FF   Hold, SS    Hold, FF
=====================  ==========  ==========  ==========  ==========
fdb_bank, func         +11.1 ps    +105.6 ps   +31.5 ps    +8.9 ps
fdb_bank, shift        +5,829 ps   +6,688 ps   +31.5 ps    +8.9 ps
oregano_fdb, func      +16.8 ps    +219.2 ps   +24.8 ps    +10.3 ps
oregano_fdb, shift     +155.4 ps   +400.5 ps   +24.8 ps    +10.3 ps
=====================  ==========  ==========  ==========  ==========

No endpoint lies under 10 ps of setup at SS on either level. Port
registers' clock arrival spreads by at most 14.1 ps (partition) and 10.9 ps
(top, ``clk``) in func, within the specification's 30 ps, and by at most
19.9 ps and 22.6 ps in shift. Flat timing of both netlists on the flow's
extraction with via resistance (``make check-flat`` of the same build): func
setup +16.5 ps, hold +8.9 ps; shift setup +154.7 ps, hold +8.9 ps.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is the release run of commit 9298c79 (``oregano_fdb_signoff_03.rst``),
release 1.1 this run. Cell counts are sign-off's; placed counts are without
taps, fill and macros.

=================================  ======================  ======================
Figure                             Release 1.0             Release 1.1
=================================  ======================  ======================
Partition outline                  280 x 140 um            270 x 138 um
Partition utilization, routed      60.0%                   63.5%
Top outline                        720 x 600 um            720 x 600 um
Top spine                          150 um                  170 um
Partition cells, synth / placed    20,951 / 28,688         20,951 / 29,642
Top cells, synth / placed          52,981 / 76,108         53,314 / 76,930
Partition power                    92.75 mW                92.55 mW
Top power (all instances)          774.2 mW                772.9 mW
Partition setup / hold (sign-off)  +8.5 / +10.7 ps         +11.1 / +8.9 ps
Top setup / hold (sign-off)        +3.0 / +9.6 ps          +16.8 / +10.3 ps
Flat setup / hold                  +1.1 / +9.7 ps          +16.5 / +8.9 ps
Partition IR, own run              VDD 0.38%, VSS 0.40%    VDD 0.51%, VSS 0.45%
Top IR, sign-off                   VDD 0.915%, VSS 0.583%  VDD 0.913%, VSS 0.558%
IR at 1.25 x peak, worst instance  1.144% (make check-ir)  1.142% (make check-ir)
=================================  ======================  ======================

Release 1.1 also holds the repairs of design review rows D1 to D3 (the restart
notice across ring resets, the aging step at AGING_PERIOD = 1 and
``scan_en`` timed in shift mode), setup repaired to a 15 ps margin, timing
views with the scan arcs, and the top's ECO that moves the cells near the
west and east die edges inward.

Not run
-------

- ``signoff run --release`` was not run a second time on its own beside this
  whole target: the target's runs are themselves ``--release`` runs.
