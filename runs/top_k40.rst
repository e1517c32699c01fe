.. ------------------------------------------------------------------
.. top_k40.rst
.. Full route after repair, and the solver's clock tree
.. ------------------------------------------------------------------

=======================================================
Runs K40 to K45: Full Route and the Solver's Clock Tree
=======================================================

Run K40 is the repair stage (6_1) of commit e075ec4 with one change, a
full route of every net after repair in place of the route of the
changed nets, in the main build at eight threads. It starts from run
K25's placement and tree on the outline at the targets and K26's first
route (stage 6_0). Its detailed route ran in a separate folder with the
router stopped after nine iterations, so that the layout could be
extracted. K41 to K45 ran in folders of their own with copies of the flow
that differ in the points named below, at four to eight threads. None of
the copies is committed.

1 Full Route after Repair
=========================

K40's global route repeated run K39's first round exactly at eight
threads: 53 congested cells against the first route's 235, and the
following estimate.

::

    setup_wns_ps               -281.4
    hold_wns_ps                -126.2
    slew_violations               476
    utilization_pct              53.2

2 Cause of the Setup Misses
===========================

The worst path after the full route starts at ``rd_cm1[7]``, whose clock
arrives at 781.0 ps, and ends at ``u_solver.u_sums.cross_low[32]``,
whose clock arrives at 497.5 ps. Both hang on the solver's gated clock
``clk_sol``. The data part of the path takes 843.7 ps and would about
meet the period with both clocks equal, so the miss is the 283.5 ps of
skew between two branches of one tree:

::

    1   63.0   40.3   53.1  378.4 ^ clkbuf_1_0_0_clk_sol/Y (BUFx12_ASAP7_75t_L)
    4   13.0   37.3  198.8  577.2 ^ clkbuf_1_0_1_clk_sol/Y (BUFx12_ASAP7_75t_L)

The clock arrival at every register on that estimate (a probe session
that is not committed) gives the following spread per clock group.

==================  ========  ===========  ===========  ==========
Group               Sinks     Earliest     Latest       Mean
==================  ========  ===========  ===========  ==========
clk_sol             4,234     556.6 ps     817.3 ps     664.3 ps
Lane taps 0 to 7    307-740   566.3 ps     610.7 ps     570.7-596.2 ps
hclk                87        120.1 ps     123.8 ps     122.4 ps
==================  ========  ===========  ===========  ==========

The tree builder balanced ``clk_sol`` on the placement estimate. Its upper
nets may use only M6 and M7, and over the band M6 is the only horizontal
layer, so the router drew them in steps between M6 and M7 round the
congested cells. ``clknet_1_0_0_clk_sol`` spans 169.3 um and was drawn
328.3 um long with 80 vias, and the next longest upper nets of the tree
took 1.7 to 2.3 times their span. Repair does not touch clock nets, so
no repair round can close this, and K41b's second round (below) stopped
at -190.0 ps.

3 Upper Clock Nets on M4 to M7 (K42, K43)
=========================================

K42 repeated the first route and K40's repair stage with the clock nets
that drive no register pin allowed on M4 to M7, as probe K26f had done
for the first route alone. K43 took K42's first route through the
committed repair stage, which routes only the changed nets. The first
route's overflow fell from 969 to 270, as in K26f.

==============================  ===========  ===========  ===========  ===========
Figure (fitted layer values)    K40          K42          K36          K43
                                M6-M7, full  M4-M7, full  M6-M7, inc.  M4-M7, inc.
==============================  ===========  ===========  ===========  ===========
Setup WNS (ps)                  -281.4       -245.6       +0.1         -11.2
Setup TNS (ps)                  -48,343.4    -59,079.8    0            -11.2
Hold WNS (ps)                   -126.2       -39.7        +7.0         -5.0
Pins over the slew limit        476          535          4            0
Congested cells                 53           47           --           --
clk_sol arrivals (ps)           556.6-817.3  597.6-737.9  --           --
Top utilization (%)             53.2         53.2         53.2         53.2
==============================  ===========  ===========  ===========  ===========

The wider layer range halves the spread of ``clk_sol`` after the full
route, from 260.7 to 140.3 ps, and K42's worst path is then a data path:
the read-bus chain from ``u_read_bus.select[1]`` to ``west_q[223]``,
whose three AO21x1 links drive 40.5, 15.3 and 41.7 fF at up to 538.6 ps
of slew. The full route drew those links longer than the first route on
which repair had buffered the chain. With the route of the changed nets
only (K43), the wider range leaves setup at -11.2 ps on one endpoint,
hold at -5.0 ps and no slew miss.

Detailed routes of K42 and K43, stopped after their fifth iteration in
copies of the stage, began as their counterparts with the plain range
had, so the wider range does not change how the route converges:

=========  ========  ========  ========  ========
Iteration  K40       K42       K35       K43
=========  ========  ========  ========  ========
0          83,354    80,601    95,180    91,605
1          41,235    40,210    47,469    49,630
2          37,091    36,059    43,268    45,396
3          18,922    18,339     26,856    28,006
4          14,590    13,816     22,894    22,973
=========  ========  ========  ========  ========

4 Detailed Route and Extraction of K40
======================================

K40's detailed route ran nine iterations (the router's limit set to 8 in
a copy of the stage) at eight threads and saved its database with its
markers, so that the layout could be extracted. The markers per iteration
against run K26's full route and run K15b's route on the old outline:

=========  ========  ========  ========
Iteration  K15b      K26       K40
=========  ========  ========  ========
0          67,517    75,701    83,354
1          26,553    33,555    41,235
2          22,763    30,240    37,091
3          6,243     13,167    18,922
4          3,124     9,565     14,590
5          1,756     7,858     12,391
6          1,070     6,908     11,038
7          724       6,206     10,118
8          568       5,437     8,392
=========  ========  ========  ========

The extraction of that layout (``flow/extract_top.tcl``) read setup
-293.5 ps on 885 endpoints and hold -125.6 ps, against -281.4 ps and
-126.2 ps on the fitted estimate. ``make correlation`` on the 100 worst
endpoints of the extraction, with the kit's layer values and with the
fitted ones, gave the following gaps.

==============================  ==============  ==============
Figure                          Kit's values    Fitted values
==============================  ==============  ==============
Estimated WNS (ps)              -257.0          -281.4
Worst path gap (ps)             78.5            12.2
Mean gap, 100 paths (ps)        82.2            22.6
Capacitance, extracted/est.     1.161           1.008
Stage delay, extracted/est.     1.082           1.018
==============================  ==============  ==============
 With the fitted values, over the 496 nets of those paths, the extraction
has 1.023 times the estimated resistance, 1.008 times its capacitance and
1.018 times its stage delay (Pearson r 0.994). The vias are still twice the plan (1.956),
which the fitted via value carries. ``make layer-rc-fit`` on this route
(50,646 nets) gave factors within a few percent of K15b's, so the
committed values, fitted on the old outline, stand for the outline at
the targets:

=========  =============  =============
Factor     K15b (flow)    K40
=========  =============  =============
M2 C       1.128          1.208
M3 C       0.901          0.936
M4 C       1.345          1.344
M5 C       0.861          0.916
M6 C       1.376          1.401
M7 C       1.074          1.005
Wire R     0.973          0.977
Vias       1.193          1.195
=========  =============  =============

The route still had 8,392 markers, so these figures come from a layout
that is not clean. Shorts and spacing faults change little of a net's
resistance and capacitance, but the figures are not a sign-off.

5 Where the Markers Are
=======================

The router's report after the ninth iteration places the markers in a
few spots of the slab, counted here in 10 um squares (dots under 10,
o under 50, O under 150, # 150 or more; x from 100 um to 310 um, y from
130 um to 180 um, the lanes' north edge at 128.5 um and the macros'
south edge at 155.5 um):

::

     180 |      .    .          |
     170 |      O .  o          |
     160 |     oO    .          |
     150 |     o#oOo.OO    oo   |
     140 |   . #####O##o.  ##   |
     130 |  .o ###Oo #O.   Oo ..|
          100 um              310 um

Of the 8,392 markers, 7,317 lie between x = 150 and 230 um and between
y = 130 and 160 um, 786 between x = 270 and 290 um at the same height,
and 289 elsewhere. By
layer: M2 3,368, M4 1,991, M3 1,874, the rest 1,159; by kind:
end-of-line keep-out 3,615, shorts 2,477, spacing 866. The spots lie
under the amplitude macros ``am1`` of lanes 2, 3 and 4 and the channels
beside them, where the macros' pins leave towards the slab and the
solver's cells sit. The slab's cell density there, 63 to 75% in 10 um
squares, is the same as along the rest of the slab from x = 50 to
420 um, where the router left no marker, so the spots are not denser
than the rest. They are where the solver's logic meets the macros' nets
at the channel mouths; section 7 gives the band's horizontal capacity
there.

The committed stage's route of the changed nets only, on K43's first
route, had 22,973 markers after its fifth iteration. 12,528 of them lie
in the same spot and 1,853 at x = 270 to 290 um, and most of the other
8,592 along the band's length from x = 100 to 320 um (241 lie outside the map), over the lanes'
north edge (y = 120 to 130 um) and over the macros (y = 180 um). Which
nets those are was not counted:

::

     190 |      o               |
     180 |. oo ## #o #O O. OO.O |
     170 |     o# .. O.    O    |
     160 |     .o    o     .    |
     150 |     .#OOOO##.  ....  |
     140 |   O.########o o o#Oo.|
     130 |.oO#o#################|
     120 |     O#OooO###. .#Ooo |
          100 um              310 um

6 Routability-Driven Placement (K44)
====================================

Run K44 repeated the global placement with ``-routability_driven``. The
placer's own congestion estimate stayed under its target from the start
and it inflated no cell:

::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 0.9285
    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

The placement came out as before, and the run was stopped in its clock
tree stage.

7 Global-Route Cells Beside the Macro Channels (K41, K41b, K45)
===============================================================

The first route's 235 congested cells and the full route's 53 lie in the
same columns as the markers, x = 150 to 170, 210 to 220 and 270 to
280 um, from the lanes' north edge up over the macros, many of them in
the 3 um channel between the ``am1`` and ``cm1`` macros of lane 2:

::

    violation type: Horizontal congestion
        srcs: net:net16679 net:u_mem_am1_2.wdata\[6\] net:u_read_bus.west_chain\[353\] ...
        comment: capacity:7 usage:8 overflow:1
        bbox = (164.1600, 169.2900) - (164.7300, 169.8600) on Layer -

The macros block M1 to M4, so over them M6 is the only horizontal layer:
at a pitch of 0.064 um and with the 10% reserve, about 470 tracks over a
macro's 33.6 um. The band's horizontal buses, each half of the sweep read
bus (256 wires), the exchange and the previous-lane wraps, about 450
wires, share that with the slab's 27 um, together with the macros' own
nets and the solver's. The router's markers and the congested cells both point at the
band's horizontal capacity over the macros of lanes 2 to 4, where the
solver's logic also sits.

K41 added a second repair round after K40's full route, with the nets of
the lanes and macros held out of repair as in run K38b, and stopped on
GRT-0183 at the start of ``repair_design`` (net23375), before any net
was repaired. K41b ran that round in a session of its own on K40's saved
route, with the route of the changed nets only: repair left setup at
-190.0 ps, since it cannot move the clock, added 1,840 hold buffers and
ended at 54.3% top utilization. Its detailed route was stopped in its
first iteration.

K45 gave the router more reserve in the slab at the two spots (M2 40%,
M3 and M4 30%, with ``set_global_routing_region_adjustment``). The first
route then reported the lower layers' resources at about 26 times their
usual figure (M2 23,046,731 against 875,408), moved wire to M5 to M7 and
ended with 4,623 congested cells, so the stage stopped on the congestion
limit. How the command took the regions was not looked into.

8 Outcome
=========

No flow change of these runs is committed. The full route after repair
(K40) converges in detail more slowly than K26's and leaves the solver's
clock 261 ps apart, the wider clock layer range (K42, K43) halves that
spread after a full route but does not change how either route
converges in detail (section 3), and the region reserve (K45) did not
route. What the runs settle:

* The fitted layer values hold on the outline at the targets: 12.2 ps
  between estimate and extraction on the worst path, and a refit within a
  few percent of the committed factors.
* The setup loss of a full route after repair is the solver clock tree's
  spread on the routed wires, not the data paths.
* The detailed route's markers, like the global route's congested cells,
  sit where the band's horizontal wiring crosses the macros of lanes 2
  to 4. The fix belongs to the band's demand, such as a narrower sweep
  read bus, for which the specification's solve time leaves room (1,278
  of 4,096 cycles). Each lane's sweep reads and clears its word in one
  cycle, so a bus of half the width must hold half of every word for a
  cycle at its lane or change the sweep, which has not been designed.

Probe scripts for the clock arrivals, the marker map and the cell density
were run in separate sessions and are not committed.
