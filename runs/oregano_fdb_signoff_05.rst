Restart notice, aging step and scan enable: both levels laid out again
=======================================================================

This record holds the layout run of commit f0b70e7 and its sign-off. The
commit mends two defects of the top's RTL and times ``scan_en`` in shift
mode at both levels (design review D1 to D3). The partition's RTL does not
change, but its shift constraints do, and its flow repairs hold in shift
mode, so both levels were laid out again and signed off again.

What was run
------------

1. ``make -j 2 THREADS=8 all`` in the working folder, into an empty build
   folder, for each change in turn: the partition with ``scan_en`` free in
   shift (commit adb828d), then the top with the repaired RTL (commit
   4ea87e8) and with ``scan_en`` timed against ``ring_clk`` (commit
   a78e0f3).
2. ``make checks`` and the CI's equivalence and flow gates on that build.
3. A clean clone of commit f0b70e7, given a copy of that build folder;
   ``make all oregano_fdb-gds signoff/fdb_bank.feed.toml`` there rebuilt
   only the top's picture, GDS and hand-off manifest. The final DEFs of
   both levels have the same checksums in the clone and in the working
   folder (top ``f4683b12...``, partition ``d84253a7...``).
4. ``signoff run signoff/NAME.toml --record`` on each level of the clone's
   build, the top with ``-j 12`` and the partition beside it with ``-j 3``,
   then ``make check-ir``, ``make check-ir-distributed`` and
   ``make check-handoff`` on those runs.
5. After the fix of the shift constraints (commit 959d64f), the top built
   again in the working folder, sign-off's timing checks alone on it, and a
   whole top run with ``--record`` in a clean clone of commit c4619ec given
   a copy of that build.

Scan enable in shift
--------------------

With the case analysis on ``scan_en`` gone from both shift files, the
partition's flow repaired hold in shift mode with ``scan_en`` timed, and its
routed ECO stage read shift setup +5,818 ps and hold +12.5 ps. The top's
first build showed that ``scan_en``, whose budget was given against ``clk``
only, reaches the ring domain's scan flops and clock gates, so those paths
fell under the bound of one core period between the clocks::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring.u_cmd_fifo.g_word[6].stored[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by ring_clk)
        709.0  709.0   max_delay
                            -3776.0   slack (VIOLATED)

Commit a78e0f3 gave ``scan_en`` the same 2.5 ns / 0 budget against
``ring_clk`` and made its paths launched on one clock and captured on the
other false, naming the port's net in ``-through``. The layout program took
that, and on the routed ECO stage the top read, in shift, setup +157.2 ps
(the log FIFO's words into the ring node's read register) and hold
+10.4 ps, and at ``scan_en`` itself setup +4,386 ps (``clk``, into
``u_bank_a1``), +6,041 ps (``ring_clk``) and hold +41.4 ps at the fast
corner. Sign-off's timing, however, crashed on those false paths in every
shift corner, in the early check and in the whole run alike::

    Signal 11 received
     2# sta::dbNetwork::id(sta::Net const*) const
     4# sta::ExceptionThru::matches(...)
    ERROR sdc          0 of 1 items passed, 5090 s

With ``-through`` on the port instead, the false paths matched no path and
sign-off's constrained check refused the crossing as unbounded (``clk to
ring_clk: no bound on the paths to u_ring.address[0]$_DFFE_PP_/SE and 992
more``). Commit 959d64f bounds those paths instead, by
``set_max_delay -ignore_clock_latency`` of one shift period from the port,
as within one domain, and the early run of the top then passes
``exceptions``, ``constrained`` and ``sdc``. The top built again from it has
the same final DEF checksum as the build of commit f0b70e7. On its routed
ECO stage the flow's timing reads, at ``scan_en`` in shift, setup
+3,983 ps (``clk``, into ``u_bank_a1/scan_en``) and +5,491 ps
(``ring_clk``, into ``u_ring.u_cmd_fifo``), and hold +50.3 ps (``clk``) and
+130.0 ps (``ring_clk``) with the fast library on the slow extraction.
Without the clock latencies that bound was one insertion delay tighter than
the port budget and failed ``make check-correlation``, which was not run
again on this commit; commit d52c2cf keeps them
(``timing_view_correlation.rst``, The scan enable's bound in shift).

Flow and own checks
-------------------

===================  =================  =================
Figure               Before (c6c2700)   This layout
===================  =================  =================
Partition, routed    +19.7 / +24.1 ps   +18.4 / +24.9 ps
Top, placed          +27.8 ps           +20.9 ps
Top, routed ECO      +22.6 / +28.7 ps   +16.5 / +24.9 ps
Top cell area        11,991 um2         12,004 um2
Edge cells moved     \-                 356
===================  =================  =================

Routed figures are the flow's setup and hold at the slow corner on the
extraction with via resistance; the "before" column is the layout of the
release 1.1 candidate (``oregano_fdb_signoff_04.rst``), whose top had no
edge move. The top's routed setup falls from +22.6 to +16.5 ps, at the
source dispatch's hash stage (``u_dispatch_a.s1_data[22]`` to
``s2_bucket[30]``, 9 cells), which the repairs do not touch. The trial of the
edge move alone read +19.2 ps, and the new netlist placed differently
(+20.9 ps placed, at the sequencer's queue). Own checks on this build::

    PASS slack: func slow setup worst 16.5 ps, 0 failing endpoints
    PASS slack: func fast hold worst 8.9 ps, 0 failing endpoints
    PASS slack: shift slow setup worst 154.7 ps, 0 failing endpoints
    PASS slack: shift fast hold worst 8.9 ps, 0 failing endpoints
    FLAT TIMING PASS
    CORRELATION PASS: every boundary endpoint within 10 ps
    scan shift: 162 chains, 463 shifts, 0 failed
    reset check: 7 ports, 600 core cycles after release
    GATE PASS fdb_bank 9_eco
    GATE PASS oregano_fdb 9_eco

The floorplan and scan targets and the routed utilization (63.5%) pass, and
equivalence of both levels' last netlists with the RTL ends ``EQUIVALENT``.

Sign-off
--------

- ``fdb_bank``, clone of commit f0b70e7, ``-j 3`` beside the top::

      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS fdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  With ``scan_en`` timed in shift the partition times 34,164 endpoints
  (28,136 before) under 3 exceptions (4 before). Its worst shift setup is
  ``scan_en`` into the hold gate of ``g_table[11].g_segment[14]``, +5,828 ps.
  Func setup fell from +14.5 to +11.1 ps and hold from +10.9 to +8.9 ps,
  the port registers' clock arrival spread is 19.9 ps (13.4 ps before), and
  power is 92.55 mW.
- ``oregano_fdb``, clone of commit f0b70e7, ``-j 12``, about two hours::

      ERROR sdc          0 of 1 items passed, 5090 s
      PASS  ir           2 of 2 items passed, 5735 s
      SIGNOFF FAIL oregano_fdb (not signed off): 21 passed; failed: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

  Every check that reads the shift constraints failed on the crash above.
  All others passed, among them routing, DRC, LVS, grid, IR and power. Its
  figures in ``runs/signoff.csv`` were not kept.
- ``oregano_fdb``, timing checks only, on the working folder's build with
  the constraints of commit 959d64f (the same DEF):
  ``signoff run --only parasitics,slack,clocks,electrical,sdc,exceptions,constrained,corners``::

      PASS  slack        39 of 39 items passed, 2357 s
      PASS  corners      11 of 11 items passed, 2357 s

  Worst slack: func setup +16.8 ps at SS and hold +10.3 ps at FF, shift
  setup +155.4 ps and hold +10.3 ps.
- ``oregano_fdb``, clone of commit c4619ec (the constraints of commit
  959d64f, the same DEF, the check-ir-distributed row gone from the pending
  list), ``-j 12 --record``, started at 23:45 UTC::

      PASS  routing      6 of 6 items passed, 9733 s
      FAIL  levels       0 of 1 items passed, 0 s
              fail fdb_bank: no run of its own has judged this GDS; see 'signoff help levels'
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF FAIL oregano_fdb (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

  The partition's run lay in the other clone's build folder. Its GDS has the
  same checksum (``e1c3b978...``) in both builds, and with that run copied
  in, ``signoff run --only levels`` passes (1 of 1). Slack equals the timing
  run's above. From about 01:00 UTC the run went one job at a time (load
  about 1), so it took 2 h 47 min. Its figures are now the top's rows of
  ``runs/signoff.csv``: setup 0.016753 ns, hold 0.010316 ns, cell area 12004 um2,
  synthesized cells 53314, wire 1.489e+06 um.

IR
--

From the run of commit f0b70e7 and the two own checks on it::

    PASS ir restated: worst 1.142% at oregano_fdb VDD (limit 3.0% at 1.25 x power)
      own cells: worst 8.14 mV (1.162%) at hold30008, 6.37 mV at M7 and 1.77 mV below; at 1.25 x power: 1.453% against 3.0%
    PASS VDD: worst 8.14 mV = 1.162% against 1.6%
    PASS VSS: worst 5.47 mV = 0.781% against 1.6%
    IR DISTRIBUTED PASS

Sign-off's analysis reads VDD 0.913% (6.39 mV) and VSS 0.559% (3.91 mV),
against 1.284% and 0.544% before the edge move. The worst cell of the own
solver is no longer on the die edge, so the miss that stood in
``signoff/pending`` is closed and the row is gone.

===================================  ===================  ===================
Figure                               c6c2700 / 0854cfd    f0b70e7
===================================  ===================  ===================
Top IR, sign-off, VDD / VSS          1.284% / 0.544%      0.913% / 0.559%
Top own cells, own solver, VDD       1.798%               1.162%
Worst at 1.25 x peak, own solver     2.248%               1.755%
Worst at 1.25 x peak, sign-off       1.606%               1.142%
Partition setup / hold, sign-off     +14.5 / +10.9 ps     +11.1 / +8.9 ps
Flat setup / hold (func)             +22.6 / +9.8 ps      +16.5 / +8.9 ps
===================================  ===================  ===================
