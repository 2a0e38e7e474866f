Release 1.1 candidate: both levels from a clean clone of commit c6c2700
=======================================================================

This record holds the build of the release 1.1 layout from a clean clone and
its sign-off runs with ``--record``. It is not the release run. The release
run of release 1.1 and its comparison with release 1.0 are in
``oregano_fdb_signoff_07.rst``.

What was run
------------

1. ``make -j 2 THREADS=8 SIGNOFF_CORES=12 signoff SIGNOFF_FLAGS="--release --record"``
   from a fresh clone of commit c6c2700 into an empty build folder. Synthesis,
   both layout flows and the hand-off views were built, and the own checks
   passed: floorplan and scan targets of both levels, the routed utilization
   (63.5%), the four-state reset simulation, the scan shift simulation through
   all 15 chains of the partition and 162 of the top, flat timing
   (``FLAT TIMING PASS``) and the view correlation (``CORRELATION PASS``). Both
   sign-off runs then stopped before any check::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   so ``make check-ir`` and ``make check-ir-distributed`` failed for want of
   sign-off's IR files. The top's DEF of this build has the same checksum as
   the build of commit bff9fc9 in the working folder (``c36e2ee...``), so the
   flow repeats exactly at eight threads.
2. ``signoff run signoff/NAME.toml --record`` on each level of that build, the
   partition with ``-j 3`` beside the top with ``-j 12``.
3. A second build of the same layout in the working folder at commit
   0854cfd (only documents differ from c6c2700; the top's ``9_eco.def`` and
   ``final.def`` have the same checksums as the clone's, ``c36e2ee...`` and
   ``c512469...``). On it, ``signoff run signoff/fdb_bank.toml -j 3`` without
   ``--record`` beside ``signoff run signoff/oregano_fdb.toml -j 12 --record``,
   then ``make check-ir`` and ``make check-ir-distributed`` on both runs.

Verdicts
--------

- ``fdb_bank``::

      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS fdb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  ``lock`` is not applicable because the clone lies outside the project's own
  folder, where the locked limits are not found; in the project's folder
  ``signoff lock`` passes. The figures equal
  those of the partition's run of commit 9b0ac47 (same layout).
- ``fdb_bank``, run 3::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``oregano_fdb``, run 2: after 2 h 13 min the run had passed design,
  structure, size, equiv, bench, coverage, gatesim, rtl, mutants, power, drc,
  placement, electrical, parasitics, slack (39 items), corners and lvs, with
  no check failed, and it ended with the session.
- ``oregano_fdb``, run 3, after 5 h 5 min at ``-j 12`` (the partition's run
  beside it for the first 1 h 20 min)::

      PASS  ir           2 of 2 items passed, 13829 s
      PASS  routing      6 of 6 items passed, 18283 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS oregano_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  The top's rows of ``runs/signoff.csv`` now come from it: setup
  0.007624 to 0.023305 ns, hold 0.009377 to 0.009789 ns, power 771.7 to
  772.3 mW, cell area 12,373 to 11,991 um2, synthesized cells 53,066 to
  52,929 and wire length 1.493 to 1.502 m. Port register skew at sign-off is
  15.3 ps at most (``clk``, FF), within the 30 ps of the specification.

Timing
------

From the sign-off timing reports (``sta.tsv``) of these runs, worst slack
over all path groups:

=====================  ==========  ==========  ==========  ==========
Level, mode            Setup, SS   Setup, FF   Hold, SS    Hold, FF
=====================  ==========  ==========  ==========  ==========
fdb_bank, func         +14.5 ps    +105.6 ps   +32.9 ps    +10.9 ps
fdb_bank, shift        +7,243 ps   +7,357 ps   +27.7 ps    +10.9 ps
oregano_fdb, func      +23.3 ps    +225.6 ps   +28.7 ps    +9.8 ps
oregano_fdb, shift     +130.4 ps   +394.2 ps   +28.7 ps    +9.8 ps
=====================  ==========  ==========  ==========  ==========

No endpoint lies under 10 ps of setup at SS on either level. Flat timing of both netlists on the extraction with via resistance:
func setup +22.6 ps, hold +9.8 ps; shift setup +130.3 ps, hold +9.8 ps. The
worst paths and their causes are in ``worst_paths.rst``.

Release 1.0 against the 1.1 layout
----------------------------------

Release 1.0 is the release run of commit 9298c79 (``oregano_fdb_signoff_03.rst``).
Placed counts are without taps, fill and macros; the top's 1.1 counts are the
flow's, which equal sign-off's on the partition.

=================================  ======================  ====================
Figure                             Release 1.0             1.1 layout (c6c2700)
=================================  ======================  ====================
Partition outline                  280 x 140 um            270 x 138 um
Partition utilization, routed      60.0%                   63.5%
Top outline                        720 x 600 um            720 x 600 um
Top spine                          150 um                  170 um
Partition cells, synth / placed    20,951 / 28,688         20,951 / 29,661
Top cells, synth / placed          52,981 / 76,108         52,929 / 76,941
Partition power                    92.75 mW                92.55 mW
Top power (all instances)          774.2 mW                772.3 mW
Partition setup / hold (sign-off)  +8.5 / +10.7 ps         +14.5 / +10.9 ps
Top setup / hold (sign-off)        +3.0 / +9.6 ps          +23.3 / +9.8 ps
Flat setup / hold                  +1.1 / +9.7 ps          +22.6 / +9.8 ps
Partition IR, own run              VDD 0.38%, VSS 0.40%    VDD 0.51%, VSS 0.45%
Top IR, sign-off                   VDD 0.915%, VSS 0.583%  VDD 1.284%, VSS 0.544%
IR at 1.25 x peak, worst instance  1.144% (make check-ir)  1.606% (make check-ir)
=================================  ======================  ====================

IR
--

From run 3 and the two own checks on it:

::

    PASS ir restated: worst 1.606% at oregano_fdb VDD (limit 3.0% at 1.25 x power)
      own cells: worst 12.59 mV (1.798%) at req_src_data_29_port22311, 6.49 mV at M7 and 6.10 mV below; at 1.25 x power: 2.248% against 3.0%
    FAIL VDD: worst 12.59 mV = 1.798% against 1.6%
    PASS VSS: worst 5.52 mV = 0.789% against 1.6%
    IR DISTRIBUTED FAIL

Sign-off's analysis puts its worst point (8.99 mV) at the same cells, one
row (y = 450.63 um) of the source pin window from x = 0 to 2.5 um: port
buffers, hold buffers on their paths and a clock leaf buffer. The M7 VDD
straps stand at x = 5, 10, 15 um and so on, and the one on the die edge is
not drawn, so those rails are fed from 5 um away. In sign-off's map the
worst drop falls from 8.99 mV within x < 2 um to 5.4 mV at 4 to 6 um and
under 3.3 mV beyond 10 um.

As a trial, a copy of this build was given a placement keep-out of half a
strap pitch (2.5 um) along the west and east die edges and the top was
placed and routed again. No cell but the end caps was left in the strips,
but the new layout failed flat timing, and its fill would need the rows
under the keep-out opened again::

    FAIL slack: func fast hold worst -1.7 ps, 2 failing endpoints
    FAIL slack: shift fast hold worst -1.7 ps, 2 failing endpoints

(``u_bank_b2/ur_entry[37]`` to ``u_merge_b.ret_ur_entry[209]``; flat setup
read +15.0 ps). That trial was not kept.

A second trial, kept at commit f1a7a01, leaves placement and routing as they
were and moves the edge cells in the top's ECO: the same strips become
placement blockages on the routed top, detailed placement moves the cells
out of them, their nets are routed again, and the blockages stay for the
repairs that follow and go before fill. On a copy of this build, from the
routed database::

    edge keep-out: 351 cells to move
    PASS slack: func slow setup worst 19.2 ps, 0 failing endpoints
    PASS slack: func fast hold worst 9.8 ps, 0 failing endpoints
    PASS slack: shift slow setup worst 130.2 ps, 0 failing endpoints
    PASS slack: shift fast hold worst 9.8 ps, 0 failing endpoints
    CORRELATION PASS: every boundary endpoint within 10 ps

The router ended with no violation, and only end caps and fill lie in the
strips. The own checks of ``make all checks`` all passed. The flow's setup
falls from +22.6 to +19.2 ps, within the record's tolerance, and 71 logic
cells are added. Sign-off has not been run on this layout, so its IR and
``make check-ir-distributed`` are not known yet, and the miss stays in
``signoff/pending`` until they are.

The top's power is eight times the partition's run plus the top's own cells
(31.9 mW in the power check's instance file of this run), as sign-off adds
them. The 1.0 spine width is that of the specification at release 1.0.
