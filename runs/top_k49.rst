.. ------------------------------------------------------------------
.. top_k49.rst
.. Detailed route of the outline at the targets with the trunk rule
.. ------------------------------------------------------------------

=====================================================
Run K49: Detailed Route with the Trunk Spacing Rule
=====================================================

Run K49 is the top's detailed route stage of commit c2533b8
(``flow/detail_route_top.tcl``), run by ``make detail-route-top`` in the
main build at the stage's fixed 12 threads. Its input is run K47's
global route and repair stage (6_1), made by the committed scripts of
commit 1ff295b at six threads in a folder of its own and copied into the
main build; the scripts of stages 1 to 6_1 are unchanged since, apart
from comments. The stage is run K48's route, committed: the 12 trunk and
H-tree nets keep 96 nm from their neighbours on M6 and M7 (review R8-3),
and the router writes its marker report every fifth iteration.

1 Convergence
=============

K49 repeats run K48 marker for marker: every iteration from the 0th
(55,165) to the 42nd (27) gave the same count at 12 threads as K48 did
at eight (runs/top_k46.rst, section 3), so the route does not depend on
the thread count, and K48's figures stand for K49's first 43 iterations.
Twelve threads took the early iterations about 1.4 times faster (the
first in 7 min 47 s against 10 min 46 s), but the later ones, where one
worker batch holds the router, hardly faster (the 22nd in 5 min 4 s
against 5 min 15 s). The 43rd iteration began 4 h 23 min after the
start.

From the 43rd iteration on K49 is past the point where K48 was stopped.
Its 43rd, 44th and 45th iterations each ended at 18 markers, and it was
in its 46th when this record was made, about 5 h after its start.

The router cannot be stopped and taken up again: a second
``detailed_route`` on a routed database (a probe on the lane's final
route, at three threads) ended its 0th iteration at 31 markers on a route that had none, and
stopped in its 1st with DRT-1231, a pin without access point (the scan
enable of a register in the lane's histogram engine). The route
therefore runs in one session, and a route stopped by the end of a
session leaves no database.

2 Where the Markers Lie
=======================

The reports of every fifth iteration place the markers. They lie in two
regions: the slab of cells between x = 150 and 230 um (under the macros
of lanes 2 to 4), and over the macros themselves.

=========  =======  ================  ===============  ==========
Iteration  Markers  Slab, 150-230 um  Over the macros  Slab, rest
=========  =======  ================  ===============  ==========
5          3,233    2,744             293              196
10         914      717               189              8
20         116      71                44               1
30         30       14                15               1
40         18       5                 13               0
=========  =======  ================  ===============  ==========

The slab's markers are shorts, spacing and end-of-line rules on M2 to M4
(1,321 of the region's markers on M2 at the 5th iteration). Placement is
not denser there: a probe of run K47's placement, in 10 um bins, gives 62
to 76% of cell area across the whole slab, with no rise between 150 and
230 um, so these markers come from the wiring demand of that part of the
band, not from crowded cells. What in that part draws the demand was not
found.

At the 40th iteration 13 of the 18 markers are M6 spacing between signal
wires and supply shapes over the macros of lanes 2 and 3: at
x = 164.27 um, beside ``u_mem_am1_2`` (wires of its ``rdata`` and
``wdata`` among them), and at x = 218.3 to 219.3 um, beside
``u_mem_am1_3``. The top's grid lands its M7 straps on each macro's M4
supply bars through stacked vias (``flow/pdn_top.tcl``, section Macros),
and each stack leaves an M6 pad; the markers stand where the wires from
the macro pins pass between those pads. The other five are M3 spacing to
the M3 supply shapes at x = 195.28 and 216.88 um and one M2 short in the
slab.

3 Marker Route Stage
====================

The route ends after 64 iterations whether or not markers remain, so a
stage after it (``flow/marker_route_top.tcl``, commit d91add0) takes the
signal nets named at each remaining marker, destroys their wires and
routes them again with every other wire kept, by the incremental route
of the repair after routing (``flow/eco_route_top.tcl``, whose file
names now follow the stage that runs it). With no marker it passes the
route on. A trial on run K15b's route, in a folder of its own at three
threads, with four markers copied from K49's report of the 5th
iteration (three nets of ``u_mem_am0_3``, which K15b also has, though
its route there had no marker) ran to its end: it routed those three
nets and 154 others whose wires meet a pin at a worker edge again, and
its passes gave 311, 61, 27, 17, 15, 6 and then 5 markers from the 10th
pass to the 24th. The five are minimum-width and rectangle-only markers
of ``clock_trunk_2_net`` on M6 at (115.1, 138.1) um, which the stage
made; their cause was not found. The trial shows that the stage runs,
not that it clears markers.

4 Not Done
==========

When this record was made the route was still running, so the stages
after it (the marker route, the threshold swap, finish and GDS), the
extraction and its correlation with the estimate, the clock report with
the trunk allowance, flat timing, the scan test and the sign-off of the
outline at the targets had not run on it. The causes of the two marker
regions are named in section 2 from the marker reports only; no change
for either was tried.
