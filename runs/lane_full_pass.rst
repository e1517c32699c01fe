.. ------------------------------------------------------------------
.. lane_full_pass.rst
.. Lane from placement to GDS and sign-off
.. ------------------------------------------------------------------

=====================================
Runs L1 to L3: Lane Placement to GDS
=====================================

1 Runs
======

The lane was taken from its placed database (run P3) through scan
stitching, the clock tree, repair, routing, fill, GDS and views, and then
through the installed sign-off. Both runs used the lane RTL of commit
0b5b9f2 and the flow through placement of commit 422114c. L1 ran with the
repository at 0e8b297 and L2 at fb5899c, in both cases with the back-end
scripts of this record not yet committed. L2 repeated L1 from the repair
stage on with the scan enable constrained. Timing is setup at SS and hold
at FF, with 5% OCV and 27 ps setup uncertainty, in ps.

The stages and their make targets are listed in the following table.

==================  =====================  ==========================
Target              Script                 Database
==================  =====================  ==========================
scan-lane           scan_stitch.tcl        4_2_scan.odb
cts-lane            cts_lane.tcl           5_1_cts.odb
repair-lane         repair.tcl             5_2_repair.odb
global-route-lane   global_route.tcl       6_1_global_route.odb
detail-route-lane   detail_route.tcl       6_2_detail_route.odb
finish-lane         finish.tcl             6_final.odb
gds-lane            KLayout                6_final.gds
views-lane          views_lane.tcl         views/
==================  =====================  ==========================

2 Scan
======

Each clock branch has one chain, ordered by location down the west half of
the core and back up the east half, so that both ends stay near the ports.
Every SDFH flop has only QN, so the chain inverts at each flop.

The chains are given in the following table.

=====  ========  =====  ===============
Chain  Clock     Flops  Flop-to-flop
                        wire (um)
=====  ========  =====  ===============
0      clk_dp    1,524  5,172
1      clk_acc   1,347  3,809
=====  ========  =====  ===============

``scripts/scan_shift.py`` shifts a pseudo-random pattern through both
chains of the final netlist in Icarus and passes. The sign-off fault
``scan_flop_skipped`` rewires the SI of one flop past its predecessor, and
the same test then fails one shift early::

    SCAN chain 0: after 1523 shifts got 0, expected x
    SCAN chain 0: 1524 flops, 1824 shifts checked, 144 errors
    SCAN FAIL

3 Clock tree
============

Both branches are built in one call of the tree builder, and two BUFx2
cells at the root of ``clk_acc`` then bring its mean to that of
``clk_dp`` on placement parasitics. The latencies of L2 are given in the
following table.

==================================  =============  =============
Figure (ps)                         Placement      Extracted
==================================  =============  =============
``clk_dp`` mean, min, max, SS       163, 159, 167  143, 140, 149
``clk_acc`` mean, min, max, SS      164, 160, 168  158, 152, 164
Skew across both branches, SS       9.8            24.2
``clk_dp`` mean, FF                 96.0           86.6
``clk_acc`` mean, FF                93.8           91.9
==================================  =============  =============

Extraction puts ``clk_acc`` 14.7 ps behind ``clk_dp`` at SS, against the
specification's match of about 10 ps. The placement and global-route
estimates both overstate the long ``clk_dp`` wires to the south edge
(global route gave 167 ps against 143 extracted), so the match comes out
one buffer too long. Sign-off's port skew check passes at 6.6 ps.

4 Timing by stage
=================

Setup fell by about 35 ps from placement to global route, mostly on the
``mu_q`` broadcast into the Farrow multipliers and on the sub-filter
group registers. ``global_route.tcl`` therefore repairs again on the
routed wires, in up to two rounds. In L1 the first round ended at
-21.8 ps, because the moves rerouted their own nets, and the second
reached +9.2 ps. In L2 one round reached +4.5 ps. The first global route
needed 13 extra iterations and ended with no overflow, at 20.9% usage.

The figures of L2 by stage are given in the following table. Clocks are
ideal up to the tree, and the tree stage reads the port budgets before
they refer to it.

======================  =========  =========  =====  ===========
Stage                   Setup WNS  Hold WNS   SLVT   Utilization
======================  =========  =========  =====  ===========
Placement (P3)          -17.1      -19.6      0.0%   55.5%
Scan stitch             -33.9      -16.1      0.0%   55.5%
Clock tree              -47.6      -105.7     0.0%   57.2%
Repair                  +4.9       +6.8       0.8%   59.3%
Global route            -32.1      +4.3       0.8%   59.3%
Global route, repaired  +4.5       +7.2       2.9%   59.5%
Final, extracted        +22.1      +1.2       2.9%   59.5%
======================  =========  =========  =====  ===========

Repair after the tree added 1,767 hold buffers, almost all on the scan
paths from QN to SI. Detailed routing ended with no violation after
seven iterations (5,521, 721, 726, 77, 2, 2, 0).

5 Sign-off
==========

L1 failed four checks. ``crossings`` listed 608 paths between the two
branches, which come from one tap and are balanced to one insertion, so
the configuration now names them related clocks. ``slack`` missed hold in
shift mode by 1.4 ps at FF on five SE pins (worst
``u_hist.u_am0.e1_addr[5]``). The flow had given ``scan_en`` no input
delay and so never repaired it. Every stage after the tree now gives it
the shift mode's minimum of 0 ps against each clock, and L2 meets hold on
those pins. ``mutants`` and ``record`` failed in both runs.

The sign-off figures are given in the following table. TNS was 0 in
every mode and corner of L2.

============================  =========  =========
Figure                        L1         L2
============================  =========  =========
Setup WNS, func, SS           +27.3      +22.1
Hold WNS, func, FF            +2.3       +2.0
Setup WNS, shift, SS          +5,804     +5,775
Hold WNS, shift, FF           -1.4       +2.0
Global route overflow         0          0
Router violations             0          0
DRC violations                0          0
Cell area (um2)               3,694      3,689
Placed cells                  27,834     27,795
Utilization                   59.6%      59.5%
SLVT share                    2.8%       2.9%
Clock latency, SS             158.1      158.1
Clock skew                    12.3       12.4
Power (mW)                    16.9       16.9
IR drop                       0.38%      0.38%
Verdict                       FAIL       OPEN
============================  =========  =========

6 Sign-off run L3
=================

After L2 the lane's configuration ran only the workload run, which left the
forwarding mutants of the histogram engines uncaught at this level (20 of
30). With the forwarding and registers runs added (commit b7e3ef5), a run
with ``--record`` passed every check but the two pending rows, under which
nothing failed any more, and wrote ``runs/signoff.csv``. The rows were
removed (commit 3ef1710), and run L3 on that commit gave the lane's verdict::

    PASS  mutants      2 of 2 items passed, 400 s
    PASS  drc          3 of 3 items passed, 401 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

The whole summary is in ``runs/reports/lane_signoff.txt``. The five mutant
survivors of L3 are a read enable held at 1 in idle or clear (two mutants,
which change no memory word), bit 19 of a bin (a count of 2^19 needs a
window far beyond the bench's budget), the crossing clear range (both halves
of the clear pass write the same words) and a write enable without reset
(the clear pass after every reset rewrites every word).

7 Open items
============

The following items remain open after L3.

* The branch means differ by 14.7 ps after extraction, against the
  specification's match of about 10 ps.
* Hold inside the lane is met by only 2.0 ps. Flat timing at the top may
  read it 4 to 6 ps worse.
* DRC ran on 36 of the die's 78 windows of 10 um, as the sign-off does for a
  die of this size. The 13,109 markers in rules that stock blocks also break
  were not judged.
* L1 to L3 started from databases built partly by hand-run make targets
  while the flow scripts were written. Run L4 closed this item.

8 Run L4, rebuild from a clean checkout
=======================================

L4 cloned commit b9a5c20 into an empty folder with an empty build folder and
ran ``make signoff-lane`` on four cores at the flow's eight threads. Synthesis
to GDS took about 40 minutes and the sign-off 15. The final netlist came out
byte for byte equal to the one of L3, and the sign-off gave the same
figures::

    setup_slack_func_SS_ns   0.022146    hold_slack_ns      0.001952
    ir_drop_pct              0.383       power_mw          16.92
    clock_skew_ns            0.012       port_skew_ns       0.0066
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

The rebuild also showed a fault of the Makefile: the lane's views are taken
from its final database only if that exists when make starts, so in one
make from a clean checkout they came from the placed lane. ``make
signoff-lane`` now builds the GDS in one make and the views in a second.

9 Run L5, sign-off after the top's RTL changes
==============================================

The lane's testbench runs the lane inside the top, so the top's RTL changes
of commit 7721f4d reach it. Its bench first failed to build, because the
new scan gate wrapper was missing from the lane's bench file list. With the
list fixed (commit cd1a6f1), ``signoff run signoff/lane.toml`` on the L3
database gave the L3 figures again::

    setup_slack_ns  0.022146    hold_slack_ns  0.001952    cell_area_um2  3689.1
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
