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
the same final DEF checksum as the build of commit f0b70e7, so the whole
run below judges the same layout, and only its timing checks read the
constraints of commit a78e0f3.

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

Both levels' runs with ``--record`` were started on the clone's build at
21:37 UTC. The partition's had passed design, equiv, bench, coverage,
mutants, rtl, gatesim, placement, routing, lvs, power, electrical, parasitics,
corners, clocks, sdc, constrained, exceptions and slack (36 items) when this
was written. Its slack in the shift mode, with ``scan_en`` timed, reads setup
+5,828 ps at SS, the worst being ``scan_en`` into the hold gate of
``g_table[11].g_segment[14]``, and hold +8.9 ps at FF. Its func setup reads
+11.1 ps at SS and hold +8.9 ps at FF. The top's run had passed design,
equiv, bench (16 items, the two new runs among them), coverage, mutants,
gatesim, rtl, placement, grid and crossings.
