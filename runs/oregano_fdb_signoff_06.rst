Release 1.1 run of commit d52c2cf: the partition passes, the top fails only its record
======================================================================================

This record holds the first release run of the release 1.1 layout, from a
clean clone of commit d52c2cf into an empty build folder, and what it found.
The release run of commit 229f555, which passed on both levels, is in
``oregano_fdb_signoff_07.rst``.

What was run
------------

1. ``make -j 2 THREADS=8 SIGNOFF_CORES=12 signoff SIGNOFF_FLAGS=--release``
   in a clean clone of commit ee6572c, into an empty build folder. Synthesis,
   both layout flows and the hand-off views were built, and ``make checks``
   stopped the target before sign-off, at the view correlation::

       FAIL correlation: shift slow setup, view-based slack differs from flat by +254.7 ps at u_bank_b1/scan_en (flat 4159.0, view 4413.7), above 10 ps
       FAIL correlation: shift slow setup, view-based slack differs from flat by +252.4 ps at scan_en (flat 3734.6, view 3987.0), above 10 ps
       CORRELATION FAIL: 2 items, limit 10 ps

   The top's shift constraints bounded ``scan_en``'s paths without the clock
   latencies; ``timing_view_correlation.rst`` (The scan enable's bound in
   shift) gives the cause. Commit d52c2cf keeps the latencies.
2. The same clone brought to commit d52c2cf with ``git pull`` and the same
   command again. Only the top's stages that read its shift constraints were
   built again; its final DEF has the same checksum as before
   (``f4683b12...``), as has the partition's (``d84253a7...``). Every own
   check passed::

       reset check: 7 ports, 600 core cycles after release
       scan shift: 15 chains, 462 shifts, 0 failed
       scan shift: 162 chains, 463 shifts, 0 failed
       FLAT TIMING PASS
       CORRELATION PASS: every boundary endpoint within 10 ps

   Sign-off then ran on the partition (about 16 minutes at ``-j 12``) and on
   the top (2 h 31 min at ``-j 12``), followed by ``make check-ir``,
   ``make check-ir-distributed`` and ``make check-handoff``.

Verdicts
--------

- ``fdb_bank``, ``--release``::

      PASS  slack        36 of 36 items passed, 139 s
      PASS  mutants      2 of 2 items passed, 759 s
      PASS  ir           2 of 2 items passed, 929 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``oregano_fdb``, ``--release``::

      PASS  slack        39 of 39 items passed, 5034 s
      PASS  ir           2 of 2 items passed, 5583 s
      PASS  constrained  19 of 19 items passed, 7618 s
      PASS  routing      6 of 6 items passed, 9059 s
      PASS  levels       1 of 1 items passed, 0 s
      FAIL  record       19 of 20 items passed, 0 s
              fail power_mw: 772.89, recorded as 32.525 (within 0.65)
      SIGNOFF FAIL oregano_fdb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

  Every other check passed, ``levels`` among them, since the partition's
  run lay in the same build folder. The recorded ``power_mw`` came from the
  top's ``--record`` run at commit c4619ec, whose build folder held no run of
  the partition: there the power check counted the top's own cells alone
  (32.5 mW). With the partition's run present it counts each of the eight
  partitions with the 92.55 mW of that run, as in the top's run of commit
  f0b70e7 (772.9 mW). The layout is the same in both runs; the record was
  wrong, not the design.
- Own checks on these runs::

      PASS ir restated: worst 1.142% at oregano_fdb VDD (limit 3.0% at 1.25 x power)
      PASS VDD: worst 8.14 mV = 1.162% against 1.6%
      PASS VSS: worst 5.47 mV = 0.781% against 1.6%
      IR DISTRIBUTED PASS
      handoff ports oregano_fdb: PASS, 575 ports, 3 Liberty views
      handoff ports fdb_bank: PASS, 733 ports, 3 Liberty views

  The own equivalence check (``make equiv-fdb_bank equiv-oregano_fdb``) ran
  on the working folder's build of commit d52c2cf, whose final DEFs have the
  same checksums, and ends ``EQUIVALENT`` on both levels.

Figures
-------

From the two sign-off runs above. Slack is the worst over all path groups;
setup at SS, hold at FF.

=====================  ==========  ==========  ==========  ==========
Level, mode            Setup       Hold        Port skew   Power
=====================  ==========  ==========  ==========  ==========
fdb_bank, func         +11.1 ps    +8.9 ps     14.1 ps     92.55 mW
fdb_bank, shift        +5,828 ps   +8.9 ps     19.9 ps
oregano_fdb, func      +16.8 ps    +10.3 ps    10.9 ps     772.89 mW
oregano_fdb, shift     +155.4 ps   +10.3 ps    22.3 ps
=====================  ==========  ==========  ==========  ==========

Port skew is the spread of the port registers' clock arrival about their
mean at the slow corner, for ``clk``; the top's ``ring_clk`` port registers
lie within 7.8 ps. The top's worst setup is the source dispatch's hash stage
(``u_dispatch_a.s1_data[22]`` to ``s2_bucket[30]``), its worst shift setup
the log FIFO into the ring node's shift register, and its worst hold
``u_log.lg_row[0]`` to the scan input of ``u_log.head[3]``. Sign-off IR of
the top: VDD 0.913% (6.39 mV), VSS 0.558% (3.91 mV), at clock leaf buffers
near the north spine.

The record
----------

``signoff run signoff/oregano_fdb.toml --only power --record`` on the same
build, with the partition's run in place, renews the top's ``power_mw`` in
``runs/signoff.csv`` (32.5245 before, 772.887 now)::

    PASS  power        4 of 4 items passed, 695 s
            note: each fdb_bank counts with the 92.55 mW of its own run
    N/A   record       1 figures were written to runs/signoff.csv, not compared

The other 19 figures of the top's record were met in the release run above. The release run of
both levels is to be made again from the commit that holds that record, and
until it passes, the top is not signed off on this layout.

Not run
-------

- No whole run of the top passed in this session: a second one would not
  have ended within it.
- The comparison of releases 1.0 and 1.1 (``oregano_fdb_signoff_04.rst``)
  is renewed once the release run passes.
