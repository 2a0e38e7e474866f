Timing views against flat timing
================================

The top ``oregano_fdb`` places eight copies of ``fdb_bank``, and sign-off
times the top's netlist with the partition's Liberty view of each corner. We
compared that against flat timing of both routed netlists on the release 1.0
build (commit 9298c79, stage ``9_eco`` of both levels), and looked at why the
top's hand-off SPEF files differ between corners. All runs below were made on
copies of that build.

How we compare
--------------

``make check-correlation`` times the top twice for each mode and corner, at
setup on the slow corner and hold on the fast one:

- flat, as ``make check-flat`` does, with every copy expanded to the
  partition's routed netlist and extraction (``read_spef -path``);
- with the views, from the top's routed database and the partition's
  timing view of the corner, as the flow's own timing and sign-off read it.

Both sides read the top's own extraction (``9_eco.spef``), the same
constraints, and port budgets that refer to the same register of the top.
The summary pairs the two sides on every partition pin (the worst slack of
the paths through it), on each top register behind a partition output and on
each top port, and fails where any of them differs by more than 10 ps
(``CORR_LIMIT``) or is timed on one side only.

The sequencer path
------------------

The run record of the top's second sign-off run gives ``u_sequencer.q_valid[6]`` to
``u_sequencer.q_blocked[49]`` at +1.8 ps flat against +22.8 ps at sign-off.
Those figures belong to the earlier layout of commit f8b1237. On the release
1.0 layout both sides of the comparison read the same slack at that endpoint:

========================================  ========  ==========  =========
``q_blocked[49]/D``, func, slow corner    Flat      Views       Sign-off
========================================  ========  ==========  =========
Worst path (from ``q_valid[5]``)          +47.3 ps  +47.3 ps    +57.7 ps
From ``q_valid[6]``                       +63.6 ps  +63.6 ps    not given
Clock reconvergence pessimism             71.06 ps  71.06 ps
========================================  ========  ==========  =========

The launch and capture clock paths are equal to the picosecond on both sides.
The leaf net that feeds ``u_bank_a0/clk`` carries 6.12 to 6.43 fF with the
view and 6.12 to 6.42 fF flat, so the view's clock pin load stands for the
partition's clock net as it is. The SRAM derate in
``constraints/oregano_fdb.common.sdc`` reaches only paths through an SRAM,
which lie inside the partition and already carry the same derate in its view.
None of the suspected causes moves this endpoint, and the constraints were
left as they were. The 10.4 ps between the flow's timing and sign-off's
figure come from sign-off's own extraction of ``final.odb`` (see The flow's
extraction against sign-off's).

The scan paths into the partitions
----------------------------------

The comparison found one real disagreement. The partition's views were
written from its functional constraints, which hold ``scan_en`` at 0 and cut
the paths from ``scan_in``. The views therefore had no arc at ``scan_in`` or
``scan_en``::

    pin("scan_in[14]") {
      direction : input;
      capacitance : 1.2947;
      ...
      max_transition : 319.63385;
    }

The top times its shift mode against the same views, so the 120 scan paths
from the top's ``scan_in`` ports into the partitions' chains went untimed.
Sign-off's timing file of the release 1.0 top has no slack at any
``u_bank_*/scan_in`` pin in shift mode at either corner, while flat timing
reads them at +58.0 ps of hold (``u_bank_b2/scan_in[7]``, fast corner) and
+6,559.9 ps of setup.

``flow/common/abstract.tcl`` now lifts the case analysis on ``scan_en`` and
the cut from ``scan_in`` before the view is written. The views of all three
corners change only in the ``scan_in`` and ``scan_en`` pins, and every
functional arc stays as it was. With the new views the scan inputs agree
with flat timing within 0.8 ps.

Largest difference on the release 1.0 data
------------------------------------------

View-based slack less flat slack, largest in size over every boundary
endpoint, from ``make check-correlation`` before and after the change of
the views:

======  ======  =====  ===================================  ================================
Mode    Corner  Check  Before                               After
======  ======  =====  ===================================  ================================
func    slow    setup  -7.2 ps (``u_bank_a3/up_way[0]``)    -7.2 ps, the same
func    fast    hold   +5.5 ps (``u_bank_b3/up_way[0]``)    +5.5 ps, the same
shift   slow    setup  -7.1 ps, 120 scan inputs untimed     -7.1 ps, scan inputs within 0.8 ps
shift   fast    hold   +5.5 ps, 120 scan inputs untimed     +5.5 ps, scan inputs within 0.6 ps
======  ======  =====  ===================================  ================================

By class, after the change and over both modes (endpoint counts of shift
mode):

==============================  ==============  ==============
Endpoints                       Slow, setup     Fast, hold
==============================  ==============  ==============
Partition inputs (3,224)        -7.2 ps         +5.5 ps
Partition outputs (2,496)       -2.8 ps         -3.3 ps
Top registers behind them       -2.8 ps         -3.3 ps
Top ports                       -2.1 ps         -1.7 ps
==============================  ==============  ==============

The check failed on the old views (``CORRELATION FAIL: 4 items``, the scan
inputs timed on one side only) and passes on the new ones. The views arrive
at the partitions' ``clk`` pins up to 2.6 ps later than flat timing does.

The largest differences are all at ``up_way[0]``, whose pin reaches its first
cell (``rebuffer3042``) over 29.6 fF of wire inside the partition. The view
gives that wire to the driver as pin load, and flat timing sees it as a
resistive wire, so the view reads 7 ps less setup slack and 5.5 ps more hold
slack there, at 136 ps and 157 ps of slack. Below 30 ps of slack no endpoint
differs by more than 2.2 ps. A buffer at that pin in the partition's flow
would remove the gap. It was not tried.

After the fix, on the new layout
--------------------------------

``make check-correlation`` on the build of commit 6cd34b9 (the 270 x 138 um
partition, new views), view-based slack less flat slack, largest in size per
class of boundary endpoint:

======  ======  =====  ===========  ===========  ============  ===========
Mode    Corner  Check  Partition    Partition    Top regs      Top ports
                       inputs       outputs      behind them
======  ======  =====  ===========  ===========  ============  ===========
func    slow    setup  -1.8 ps      -2.3 ps      -2.3 ps       0.0 ps
func    fast    hold   +2.6 ps      -3.6 ps      -3.6 ps       0.0 ps
shift   slow    setup  -1.8 ps      -2.3 ps      -2.3 ps       -2.1 ps
shift   fast    hold   +2.6 ps      -3.6 ps      -3.6 ps       -1.2 ps
======  ======  =====  ===========  ===========  ============  ===========

The largest difference over every boundary endpoint is 2.3 ps at setup
(``u_bank_b3/ur_entry[26]``) and 3.6 ps at hold
(``u_bank_a0/ur_oldest_way[0]``), in both modes. The views reach the
partitions' ``clk`` pins at most 1.4 ps later than flat timing
(``u_bank_b2``). The check passes (``CORRELATION PASS: every boundary
endpoint within 10 ps``).

The flow's extraction against sign-off's
----------------------------------------

Views and flat timing agree, but both read the flow's own extraction, and
sign-off extracts the layout on its own. On the new layout the top's sign-off
reads +7.6 ps where the flow read +15.5 ps. Timed by the flow with sign-off's
slow-corner parasitics in place of its own, the worst path
(``u_log.lg_wdata[125]`` to ``u_bank_a1``) reads +7.5 ps against +33.4 ps.
The clock trunk's nets carry 11 to 16% more capacitance in sign-off's
extraction, which delays the top's deep registers by up to 45 ps and the
partitions' clock pins by about 27 ps. Flat timing on sign-off's parasitics
of both levels reads +8.7 ps of setup against +13.6 ps on the flow's. The
cause lies in the extraction of the top's clock nets and is not fixed; the
run record on the setup margin gives the figures.

The cause was found later: the flow's extraction left out the resistance of
the vias, which sign-off's counts (the run record on the setup margin has
the comparison). The larger clock net capacitance above did not decide it.

With the extraction with via resistance
---------------------------------------

Since commit bff9fc9 the partition's views, the hand-off parasitics and the
flow's routed SPEF files, which flat timing reads, come from an extraction
with the platform's via values. ``make check-correlation`` on the build of
commit bff9fc9, view-based slack less flat slack, largest in size per class:

======  ======  =====  ===========  ===========  ============  ===========
Mode    Corner  Check  Partition    Partition    Top regs      Top ports
                       inputs       outputs      behind them
======  ======  =====  ===========  ===========  ============  ===========
func    slow    setup  -3.8 ps      -2.6 ps      -2.6 ps       0.0 ps
func    fast    hold   +4.3 ps      -2.5 ps      -2.5 ps       0.0 ps
shift   slow    setup  -3.8 ps      -2.6 ps      -2.6 ps       -2.0 ps
shift   fast    hold   +4.3 ps      -2.7 ps      -2.7 ps       -2.7 ps
======  ======  =====  ===========  ===========  ============  ===========

The largest difference is 3.8 ps at setup (``u_bank_a1/up_way[2]``) and
4.3 ps at hold (``u_bank_b0/up_way[2]``), both at partition inputs with over
88 ps of slack. The views reach the partitions' ``clk`` pins at most 1.3 ps
later than flat timing (``u_bank_b2``). The check passes.

The scan enable's bound in shift
--------------------------------

Since commit adb828d ``scan_en`` is timed in shift, and commit 959d64f bound
its paths at the top by ``set_max_delay 10000 -ignore_clock_latency`` to
each clock. ``make check-correlation`` was not run again after that commit.
In the release run's ``make checks`` at commit ee6572c it failed in shift at
the slow corner::

    shift  slow   setup  bank_input      3232   3232    4159.0    4413.7    +254.7  u_bank_b1/scan_en
    FAIL correlation: shift slow setup, view-based slack differs from flat by +254.7 ps at u_bank_b1/scan_en (flat 4159.0, view 4413.7), above 10 ps
    shift  slow   setup  port             575    564    3734.6    3987.0    +252.4  scan_en
    CORRELATION FAIL: 2 items, limit 10 ps

Without the clock latencies the bound drops the capture clock's insertion
delay, which in the flat netlist runs through the partition's tree to each
scan flop. The partition's view holds that internal latency inside its
``scan_en`` setup check, where the bound cannot remove it, so the view read
one partition insertion delay more slack. The bound replaces the port
budget's single-cycle check on every path from ``scan_en``, so it was also
tighter than that budget. Timed on the routed top with placement
parasitics, one path into ``u_bank_a1`` reads:

===========================================  ============
Check on ``scan_en`` to ``u_bank_a1``        Setup slack
===========================================  ============
Single-cycle check against the port budget   +4,943.3 ps
Bound with ``-ignore_clock_latency``         +4,569.0 ps
Bound keeping the clock latencies            +4,943.3 ps
===========================================  ============

Commit d52c2cf keeps the latencies. ``make check-correlation`` on the top
built from it (the same final DEF) passes; ``scan_en`` now differs by 0.4 ps
(+4,365.4 ps flat, +4,365.8 ps with the views, at ``u_bank_a1``). The
largest difference over every boundary endpoint is 4.0 ps at setup
(``u_bank_a0/up_way[2]``) and 3.4 ps at hold (``u_bank_b2/up_way[2]`` and
``u_bank_b0/ur_way[3]``), in both modes, and the views reach the partitions'
``clk`` pins at most 1.0 ps later than flat timing.

Hand-off SPEF per corner
------------------------

The top's three SPEF files differed in 202 lines (slow against typical) and
456 lines (slow against fast) of 5.8 million, on nine nets, in the order of
the nodes and in the fifth digit of some values. The partition's differed in
82 and 90 lines. We extracted the top in separate sessions:

=========================================================  ======================
Session                                                    Lines against slow
=========================================================  ======================
Slow libraries, again (4 threads and 1 thread)             0
Typical libraries, 4 threads and 1 thread                  202
Slow cell libraries with the typical partition view         0
Typical cell libraries with the slow partition view         202
Slow libraries without the constraints                     0
No libraries at all                                        448
Slow libraries with ``-exact``, against typical with it    202
=========================================================  ======================

The extraction is repeatable and does not depend on the thread count, the
partition's view or the constraints. It changes with the cell libraries
loaded in the session. The layout program does not say why.

Each level is now extracted once, in a session of the slow corner, and that
result is written as every corner's SPEF (``flow/handoff/views.tcl`` and
``flow/handoff/rules.mk``, ``HANDOFF_SPEF_CORNER``). On the release 1.0 data
the three files of each level are then identical, equal to the release's
slow files and to ``9_eco.spef``, which the flow's timing and flat timing
read.

Since commit bff9fc9 that one extraction is OpenROAD's with the via values,
written once and copied for the other corners, so the files are identical by
construction.

Not run or not checked
----------------------

- On the release 1.0 data no layout was rebuilt and no sign-off was run with
  the new views. The new layout's figures above come from the build that the
  sign-off runs of commit 6cd34b9 read.
- The sequencer figures of the earlier run (+1.8 and +22.8 ps) could not be
  reproduced, since that build no longer exists.
- Sign-off's own extraction was compared with the flow's by slack at the
  top's worst endpoints only (the run record on the setup margin), not net
  by net.
- Slack of paths that end at an SRAM rests on its typical view with a
  derate and is an estimate. The largest differences above end at registers.
- ``make check-handoff`` was not run on the release 1.0 data with the new
  views.
