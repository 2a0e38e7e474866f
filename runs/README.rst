Runs
====

Each row is one run of a level's layout flow at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the SRAMs and the specification's uncertainty. The
figures are the flow's own reports, not sign-off's. Placed figures use ideal
clocks and estimated wires; routed figures use propagated clocks and extracted
parasitics. Overflow is the global router's; a dash means the stage was not
run.

=====================  =======  ==========  ========  =========  =========  ========  =====  ===========
Run                    Commit   Stage       WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    cell area
=====================  =======  ==========  ========  =========  =========  ========  =====  ===========
fdb_bank place 01      4a1ec9b  placed      -386.0    -179,036   +35.4      \-        \-     4,128 um2
fdb_bank place 01      4a1ec9b  routed      -74.0     -6,200     +21.8      0         0      \-
fdb_bank place 02      416a1ac  placed      -20.6     -239       +36.8      \-        \-     4,156 um2
fdb_bank place 02      416a1ac  routed      -37.3     -37.3      +19.7      0         0      \-
fdb_bank outline 280   f57002e  placed      -106.3    -990       +39.0      \-        \-     4,126 um2
fdb_bank outline 280   f57002e  routed      +0.9      0          +21.4      0         0      \-
fdb_bank signoff 01    c8f9843  routed ECO  +0.5      0          +20.3      0         0      4,532 um2
fdb_bank channel grid  66e68b2  routed ECO  +3.2      0          +19.3      0         0      \-
oregano_fdb place 01   6d92a1b  placed      -56.9     -2,434     \-         \-        \-     \-
oregano_fdb place 02   ffa7a07  placed      -9.3      -28.7      -1.0       \-        \-     \-
oregano_fdb place 03   e4bacb5  placed      +15.1     0          \-         \-        \-     \-
oregano_fdb place 04   f57002e  placed      +17.0     0          -0.4       \-        \-     11,010 um2
oregano_fdb place 05   c8f9843  placed      +4.7      0          -0.9       \-        \-     10,723 um2
oregano_fdb place 06   5753850  placed      +16.3     0          -1.0       \-        \-     \-
oregano_fdb route 01   694e7ee  routed ECO  +4.0      0          +25.5      0         0      11,932 um2
fdb_bank signoff 02    694e7ee  routed ECO  +3.2      0          +19.3      0         0      4,537 um2
oregano_fdb route 02   f8b1237  routed ECO  +1.4      0          +7.4       0         0      11,896 um2
fdb_bank release       1bd59c1  routed ECO  +3.2      0          +19.3      0         0      4,537 um2
oregano_fdb release    1bd59c1  routed ECO  +1.4      0          +7.4       0         0      11,896 um2
fdb_bank release 1.0   9298c79  routed ECO  +3.2      0          +19.3      0         0      4,537 um2
oregano_fdb rel. 1.0   9298c79  routed ECO  +1.8      0          +28.2      0         0      11,910 um2
fdb_bank outline 270   6cd34b9  placed      -134.2    -1,033     +37.8      \-        \-     3,957 um2
fdb_bank outline 270   6cd34b9  routed ECO  +16.4     0          +24.9      0         0      4,629 um2
oregano_fdb route 03   6cd34b9  placed      +28.2     0          +31.5      \-        \-     10,753 um2
oregano_fdb route 03   6cd34b9  routed ECO  +15.5     0          +29.4      0         0      12,373 um2
fdb_bank via extract.  bff9fc9  routed ECO  +19.7     0          +24.1      \-        0      4,629 um2
oregano_fdb route 04   bff9fc9  placed      +27.8     0          +27.1      \-        \-     10,820 um2
oregano_fdb route 04   bff9fc9  routed ECO  +22.6     0          +28.7      \-        0      11,991 um2
fdb_bank scan enable   f0b70e7  routed ECO  +18.4     0          +24.9      \-        0      4,627 um2
oregano_fdb route 05   f0b70e7  placed      +20.9     0          +33.6      \-        \-     10,805 um2
oregano_fdb route 05   f0b70e7  routed ECO  +16.5     0          +24.9      \-        0      12,004 um2
fdb_bank release 1.1   229f555  routed ECO  +18.4     0          +24.9      \-        0      4,627 um2
oregano_fdb rel. 1.1   229f555  routed ECO  +16.5     0          +24.9      \-        0      12,004 um2
=====================  =======  ==========  ========  =========  =========  ========  =====  ===========

Records:

- ``fdb_bank_place_01.rst``: the stage-4 write path to the SRAMs, and the
  SRAM-side register stage that fixed it.
- ``oregano_fdb_place_01.rst``: deep control paths at the top, and how each was
  shortened.
- ``outline_280.rst``: the partition narrowed to 280 um.
- ``fdb_bank_signoff_01.rst``: the partition's first sign-off runs, the hold
  fix into the SRAMs and the drop that is still over its share.
- ``oregano_fdb_route_01.rst``: the top's first route and whole sign-off
  run, the hold over-padding at the ports, and the misses that remain.
- ``oregano_fdb_signoff_01.rst``: the top's whole sign-off run with narrow
  M9 straps and kept port buffers; the IR analysis's lumped partition current
  against the own check that spreads it over the partition's supply vias.
- ``oregano_fdb_signoff_02.rst``: the release run of both levels from a clean
  checkout of commit 1bd59c1 (same layout as commit f8b1237), the top's thin
  setup margin, the issue loop's routed slack and the calibration of the own
  IR check.
- ``oregano_fdb_signoff_03.rst``: release 1.0, both levels from a clean
  checkout of commit 9298c79, with the partition's supply pins drawn one shape
  per via site: SIGNOFF PASS on both levels, IR included.
- ``outline_270.rst``: the partition narrowed to 270 x 138 um with 6.5 um
  pin channels, 63.5% utilized as routed.
- ``setup_margin.rst``: setup repaired to a 15 ps margin on both levels, the
  hold buffers taken out of an input port path of the top, and the
  extraction with via resistance that brought the flow and sign-off together.
- ``timing_view_correlation.rst``: flat timing against the partition's timing
  views, the scan inputs that the views left untimed, and the hand-off SPEF
  written from one extraction.
- ``oregano_fdb_signoff_04.rst``: release 1.1, both levels from a clean
  checkout, and the comparison of releases 1.0 and 1.1.
- ``oregano_fdb_signoff_05.rst``: both levels laid out again after the
  repairs of the restart notice and the aging step and with ``scan_en``
  timed in shift mode, and their sign-off runs.
- ``oregano_fdb_signoff_06.rst``: the first release run of the 1.1 layout,
  at commit d52c2cf: SIGNOFF PASS on the partition, and on the top every
  check but ``record``, whose power figure had been written without the
  partition's run.
- ``oregano_fdb_signoff_07.rst``: release 1.1, the release run of commit
  229f555 from a clean clone: SIGNOFF PASS on both levels, and the
  comparison of releases 1.0 and 1.1.
- ``replay_search.rst``: sign-off's bench, coverage, mutant and gate-level
  simulation checks of the top on the testbench with replay_search (commit
  81735eb, layout of release 1.1 built again with the same DEFs), and that
  test's runs with the fault of design review row F1.
- ``worst_paths.rst``: the five worst setup paths and the worst hold path of
  each level, mode and corner, with depth and cause (generated by
  ``worst_paths.py`` from the sign-off timing reports and
  ``worst_paths_causes.tsv``).

Run ``oregano_fdb place 05`` is the first against the routed partition's
timing views, with the re-marking of replayed buckets in the RTL; its worst
path is the sequencer's duplicate compare (``u_sequencer.e1`` to
``e2_overlap``, 9 levels).

Run ``oregano_fdb place 06`` is CI's run from an empty build folder, against
the partition with its pin-channel straps; placement alone moved the worst
slack by 12 ps between the two runs.

The release runs are the flows of ``make signoff`` from a clean checkout into
an empty build folder. The runs at commit 1bd59c1 rebuilt the layouts of
commit f8b1237 exactly (the same DEF and flow reports). Release 1.0 (commit
9298c79) rebuilt the same partition; the top changed with the partition's new
abstract.

The runs at commit 6cd34b9 are the 270 x 138 um partition and the top
around it, with setup repaired to a 15 ps margin. The partition's placed
slack is with ideal clocks, before its SRAMs are clocked one tree level
early.

The runs at commit bff9fc9 time every routed stage on an extraction with
the vias' resistance. The partition's layout is that of commit 6cd34b9, so
its routed row differs only by the extraction; the top was built again on the
partition's new views (``oregano_fdb_route_05.png``). Their routed overflow
is not in the logs of these runs; detailed routing ended with no
violations. A clean clone of commit c6c2700 rebuilt the same top (the same
DEF checksum).

The runs at commit f0b70e7 are both levels laid out again, the partition
with ``scan_en`` timed in its shift-mode hold repair and the top with the
repaired RTL and the edge cell move of its ECO (``oregano_fdb_route_06.png``).
Release 1.1 (commit 229f555) rebuilt both of them from a clean clone with
the same DEF checksums and flow reports.

Cell area counts standard cells without taps, macros or fill. The top's hold
at placement is with ideal clocks and says little before the clock tree.
