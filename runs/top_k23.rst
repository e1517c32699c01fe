.. ------------------------------------------------------------------
.. top_k23.rst
.. Band demand on the outline at the targets
.. ------------------------------------------------------------------

==============================================
Runs K23 to K25: Band Demand at the Targets
==============================================

Runs K17 to K22 left the global route of the outline at the targets
(473.9 x 190.1 um) with horizontal overflow over the middle of the band.
Runs K23 to K25 took three causes of that demand out of the design, in
the main build with the flow's eight threads from synthesis on and with
the lane of run L13 (its routed layout unchanged). The trials that judged
each change ran in separate sessions, two congestion rounds at a time, on
the placements named with their figures.

1 Lane M6 Over the Lane Row
===========================

The lane's abstract blocked every layer up to M6 over its whole outline,
so over the lane row the top had only M7, which is vertical. The lane's own
signal wiring takes 1.1% of its M6 tracks (run L13's global route), and
its M6 otherwise carries the supply straps. The abstract now gives M6 as
the shapes the lane holds (134 rectangles over 16.9% of the outline) and
keeps M1 to M5 blocked whole. The change was judged by two rounds of the
global route on run K21's placement with 15% of each layer in reserve,
once with the lane's M6 blocked and once with no M6 obstruction at all,
as in the following table. The abstract with the lane's own M6 shapes
was not measured on that placement. In K23 it gave an M6 resource of
1,059,235 edges, against 1,099,456 with no obstruction.

=========================  ======  ======  ======  ======  ======  ======  ======
Lane M6 in the abstract    M2      M3      M4      M5      M6      M7      Total
=========================  ======  ======  ======  ======  ======  ======  ======
blocked over the outline   3,088   105     3,874   57      7,340   1,690   16,154
no M6 obstruction          981     45      1,671   57      5,273   1,380   9,407
=========================  ======  ======  ======  ======  ======  ======  ======

The global route's M6 resource rose from 686,909 to 1,099,456 edges. The
guides of the K24 trial hold only 2,973 um of M6 over the lanes out of 207,661
um, which alone does not explain the gain. Where the rest of it arises,
for example in the cells along the lane row's north edge, was not
measured.

2 Sweep Read Bus as a Chain (K24)
=================================

Run K23 (the lanes' M6 open, the read bus as before) still left 12,114
overflows after two rounds on its own placement. A count, on K21's
placement, of the nets that cross a vertical line of the band showed the read data of whole lanes
travelling along it: 256 nets of lane 4's four macros at x = 300 um and
about 230 of lane 3's at x = 180 um. Each half of the read bus was an OR of
its four lanes' gated words, and synthesis built it as a tree whose gates
stood near the middle of the half, so every lane's 256 bits ran to that
point.

The RTL now builds each half as a chain through its lanes, from the die's
edge towards the solver, and keeps the links through synthesis, so each
lane's word joins the bus above its own macros. The chain is equivalent to
the tree (``scripts/equiv_change.sh``, 1,372 of 1,372 points), and a
planted fault that joins lane 5's word in lane 4's link leaves 256 points
unproven. The top grew from 50,364 to 51,895 cells at synthesis (+80 um2).
``signoff run signoff/craterellus.toml --only lock,design,bench,coverage,mutants``
passed on commit 5587171: 17 of 17 bench items, 98.4% of lines and 97.5%
of branches covered, and 28 of 30 mutants caught (18 of 20 in control
logic).

========================================  ======  ======  ======  ======  ======  ======  ======
Two rounds at 15% reserve, after repair   M2      M3      M4      M5      M6      M7      Total
========================================  ======  ======  ======  ======  ======  ======  ======
K23, OR tree                              1,835   39      3,971   69      5,465   735     12,114
K24 trial (four threads), chain           350     17      788     31      2,415   528     4,129
========================================  ======  ======  ======  ======  ======  ======  ======

What is left lies over the macros of lanes 2 and 3 (x from 120 to 240 um),
on M6, the only horizontal layer there. ``west_q`` stands there (223 of its
256 flops) at the end of the west chain, and 82 flops of ``east_q`` stand
west of the middle beside the solver's read registers.

3 Rows Beside the Macros
========================

A trial without rows beside the macros, so that the top's cells stay in
the slab, left 9,132 overflows after two rounds on its global placement,
against 1,824 for K24's, with 18% more wire. The rows between the macro
pairs stay.

4 Trunk Rule and Global-Route Rounds (K25)
==========================================

The trunk and the H-tree carried a rule of 160 nm wires 96 nm apart since
run K19. The rule takes about five M6 tracks, and over the macros a
global-route cell has seven. Whenever its congestion rounds ran out with
overflow, the router dropped the rule on one of the nine nets and began
all its rounds again:

::

    [INFO GRT-0102] Start extra iteration 11/12
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_h0_net
    [INFO GRT-0102] Start extra iteration 1/12

With 50 rounds of about 40 to 90 s each, that is up to ten hours, and
runs K19 and K23 were stopped inside it. Run K25 builds the trunk at the
plain rule, so the trunk's crosstalk (review R6-1 and R7-2) is open again.

The last overflow over the macros of lanes 2 and 3 falls slowly. With 10%
of each layer in reserve, on K24's placement without the rule, the router's
own reports gave the following congested cells and overflow.

=============  ===============  ========
Rounds         Congested cells  Overflow
=============  ===============  ========
5              --               794
10             --               477
15             --               164
20             99               104
=============  ===============  ========

A copy of K24's placement in the flow with 50 rounds and no limit stopped
after them on GRT-0116 with an overflow of 829, and its wire had grown
from 1,112,165 um after 20 rounds to 1,340,886 um on the detours of the
later rounds. The flow now ends the congestion rounds after 30 and
goes on when at most 300 cells are left full, which the detailed route can
clear, and stops when more are left, as K21's placement would with 8,460.
K25's first route ended with 235 congested cells and the following
overflow per layer, in 35 minutes.

::

    M2   875408  287673  32.86%  1 / 0 /  17
    M4   818767  303953  37.12%  3 / 0 /  49
    M5   887307  298051  33.59%  1 / 1 /  12
    M6  1161058  343725  29.60%  3 / 1 / 498
    M7  1458873  106549   7.30%  1 / 3 / 393
    Total                              969
    global route: 235 congested cells in 6_1_congestion.rpt

Its routed estimate before repair read setup -239.2 ps on 480 endpoints,
hold -88.3 ps on 1,939 and 513 slew misses, against +254.7 ps setup and
+10.0 ps hold after the shift-hold stage on the placement estimate.

The first repair round then ran ``repair_design`` on the routed estimate
with the 120 um wire limit for more than 90 minutes without ending, where
K15b's whole global-route stage took 73 minutes, and it was stopped when
the work was landed. Its cause was not looked into, so K25 has no repaired
global route, no detailed route and no sign-off. The next run starts again
from K25's shift-hold stage.
