.. ------------------------------------------------------------------
.. top_k26.rst
.. Repair on the global route and the straight trunk
.. ------------------------------------------------------------------

===================================================
Run K26: Repair on the Global Route, Straight Trunk
===================================================

Run K26 takes run K25's placement and tree on the outline at the targets
(473.9 x 190.1 um, commits d81b236 to c64e87c, stages up to the shift-hold
repair unchanged) through the global route again, in the main build with
eight threads. Its first route is K25's route, repeated exactly: 235
congested cells, an overflow of 969 and 1,133,086 um of wire in 37
minutes. The probes named K26a to K26f ran beside it in separate build
folders, with one thread for the route.

1 Repair Round of Run K25
=========================

The global_route command sets every option that it is not given back to
its default. The incremental route that ran under repair_design in K25
was started without options, so it ran with congestion not allowed and
with 50 congestion rounds. Each repaired net's reroute then went on
rerouting the nets of the congested cells that the first route had left,
and the round did not end in 90 minutes.

With the first route's options on the incremental route, repair_design
stopped after 39,000 of 61,673 nets:

::

    39000 |     +0.3% |      91 |     951 |           789 |     22673
    [ERROR GRT-0183] Net lane_xi\[349\]: heap underflow during 3D maze routing.

The same incremental route of that net alone, without repair, passed,
which points at the net as repair had changed it, with its new buffers
not yet legalised. The cause was not looked into further. Without an incremental route under it,
repair_design took 284 s on the same estimate and took setup from -239.2
to -142.5 ps. The global-route stage now keeps the first route's segments
(stage 6_0, read back with the same estimate, which was tried on the
lane's route first), repairs on that estimate with no route in between,
legalises, and routes every net again from scratch.

2 Sources of the First Route's Overflow
=======================================

K25's placement was routed at each stage of the flow, with the reserve,
rounds and layers of the flow's first route. K26a to K26c route the
placement before the tree with the nets of more than 200 pins left out,
which leaves out the unbuilt clock nets. K26a is K25's own floorplan,
K26b moves the read-bus chain's 2,014 cells into the slab after global
placement, and K26c turns the macros of the north edge so that their read
data face the slab. K26d to K26f route the databases after the tree,
after its repair and after the shift-hold stage, K26f with the upper clock
nets allowed on M4 to M7 in place of M6 and M7.

==========  ===================================  ========  ==========  =========  ==========
Probe       Database                             Overflow  Rounds      Wire (um)  Setup (ps)
==========  ===================================  ========  ==========  =========  ==========
K26a        placement                            0         13          964,748    -11.9
K26b        placement, chain in the slab         0         30          979,921    -28.8
K26c        placement, read data to the slab     19        30          964,235    -102.9
K26d        clock tree                           960       30          1,125,548  -267.3
K26e        tree repair                          829       30          1,115,657  -201.5
K25 / K26   shift-hold repair                    969       30          1,133,086  -239.2
K26f        shift-hold repair, clock M4 to M7    270       30          1,132,622  -213.2
==========  ===================================  ========  ==========  =========  ==========

The placement routes without overflow, and neither of the two changes
that the residual congestion over lanes 2 and 3 suggested helps there, so
both were dropped. The overflow comes with the clock tree: the wire grows
by about 160,000 um with it, and its upper nets, which keep to M6 and M7, take the
only horizontal layer over the macros. Given M4 to M7, the M7 overflow
fell from 393 to 16 and the M6 overflow from 498 to 180. Setup in this
table is the probe's own estimate with ideal clocks before the tree and
propagated clocks after it, and is not comparable across that line.

3 Trunk and H-Tree Detours
==========================

The trunk and the H-tree run along one row at the foot of the slab. Their
buffers stand on that row, and every net of theirs joins pins on it, yet
the first route drew them far longer than their pins' spread, through the
band and over the lanes, because M6 in the slab is nearly full.

====================  ====  ==========  ===========
Net                   Pins  HPWL (um)   Route (um)
====================  ====  ==========  ===========
clock_trunk_2_net     2     117.2       299.3
clock_h0_net          4     117.5       354.0
clock_h1_half_0_net   2     59.3        159.0
clock_h1_0_net        3     117.8       228.0
clock_h1_1_net        3     117.8       153.3
clock_h2_1_net        7     63.4        111.7
====================  ====  ==========  ===========

At FF the register file's sinks then stood at 525.8 ps, against 370.2 ps
on the placement estimate, while the solver's result registers, which
hang from clock_h0 ahead of the H-tree, moved only from 307.5 to
357.0 ps. That skew is the first route's worst hold path (res_xsum[232]
to u_regs.xsum[232], -88.3 ps). The stage now draws those eleven nets
again as one M6 run along the driver's row with a via stack from each
pin, both in the route that repair works on and in the guides of the
detailed route. On K26's first route that put the register file's sink
at 341.7 ps and the same path at +20.6 ps, and the hold miss before
repair fell from -88.3 to -52.3 ps. The trunk's feed from the port,
clock_trunk_0_net, climbs the west channel and keeps its route.

4 Global Route
==============

Repair on the first route's estimate, with the straight trunk, took 284 s
for repair_design (1,225 buffers in 954 nets, 102 cells resized), then
setup repair to +5.1 ps on the estimate (152 buffers, 224 cells resized,
173 of them to SLVT) and hold repair to +10.0 ps (305 buffers). Every net
was then routed again, and the trunk drawn straight once more. The table
gives the stage's own figures at SS (setup, slew) and FF (hold).

==============================  ==========  ==========  ==========  ========
Figure                          K25 first   K26 first   K26 after   Change
                                route       route,      repair and
                                            straight    full route
                                            trunk
==============================  ==========  ==========  ==========  ========
Setup WNS (ps)                  -239.2      -239.2      -138.3      +100.9
Setup TNS (ps)                  -26,943.8   -24,244.5   -1,312.4
Setup failing endpoints         480         426         68
Hold WNS (ps)                   -88.3       -52.3       -13.0       +75.3
Hold failing endpoints          1,939       41          12
Pins over the slew limit        513         513         156
Congested cells                 235         235         233
Top utilization (%)             52.3        52.3        53.2
==============================  ==========  ==========  ==========  ========

The worst setup endpoints after the full route are the register file's
lane data word (u_regs.lane_data_q[211] to [223], -61.9 ps at worst), the
solver's sums and divider, and the read-bus chain's end registers
(u_read_bus.west_q), all in the band. Repair had closed them on the first
route's estimate, so the full route drew the changed nets longer than
repair had estimated them.

5 Upper Clock Nets on M4 to M7
==============================

Run K27 repeated K26's two global-route stages in a separate build folder
(four threads, the flow of commit 53788df with one change), with the
clock nets that drive no register pin allowed on M4 to M7 in place of M6
and M7, as probe K26f suggested. The trunk and H-tree were drawn straight
as in K26.

==============================  ===========  ===========  ===========  ===========
Figure                          K26 first    K27 first    K26 after    K27 after
                                route        route        repair       repair
==============================  ===========  ===========  ===========  ===========
Setup WNS (ps)                  -239.2       -213.2       -138.3       -232.4
Setup failing endpoints         426          368          68           507
Hold WNS (ps)                   -52.3        -27.8        -13.0        -76.6
Hold failing endpoints          41           35           12           217
Pins over the slew limit        513          542          156          374
Congested cells                 235          238          233          48
==============================  ===========  ===========  ===========  ===========

The wider range left a fifth of the congested cells after the full route,
but every timing figure was worse after it, so the flow keeps M6 and M7.
Which nets made K27's hold and slew worse was not looked into.

The picture shows K26's placement after the global route's repair,
drawn by scripts/layout_png.py from the stage's database: the lanes along
the south edge, the slab of top cells above them, and the macro pairs
along the north edge with top cells between them. The register file is
orange, the solver green, the read bus purple and other cells brown.

.. image:: pictures/top_k26_route.png

6 Detailed Route
================

K26's detailed route started at 15:03 on the stage's guides, with the
trunk and H-tree guides drawn straight, at eight threads. The router's
markers after each iteration are given below. Its memory peaked at
13.3 GB.

=========  ==========  =========  ==========
Iteration  Markers     Iteration  Markers
=========  ==========  =========  ==========
0          75,701      7          6,206
1          33,555      8          5,437
2          30,240      9          4,628
3          13,167      10         3,739
4          9,565       11         3,089
5          7,858       12         2,803
6          6,908       13         2,581
=========  ==========  =========  ==========

The later iterations took 12 to 23 minutes each and removed a tenth to a
fifth of the markers, and in iteration 12 the router used about four
cores on average. At that rate the route would have needed several more
hours, so it was stopped at 18:12, after 3 hours 9 minutes, when the work
was landed, and K26 has no routed database. After
iteration 12, 1,002 of the markers were on M2, 468 on M3, 539 on M4,
123 on M5 and 514 on M6 (spacing, shorts and end-of-line keep-outs), and
151 on the cut layers and 6 on M1 and M7. Where they
stand was not read, since the router writes its marker report only at
the end. Run K15b's route on the old outline had 3,124 markers after
iteration 4 and 371 after iteration 9 (against 9,565 and 4,628 here), and
ended without markers after 33 iterations in 1 hour 42 minutes, with a
peak of 35.3 GB.

7 Open
======

The points below were not reached or not checked in K26.

- No detailed route, extraction, threshold swap, sign-off, clock report
  or flat timing of the outline at the targets.
- The cause of GRT-0183 under repair was not found. The repair now runs
  without a route under it, so the nets that it changes have no route of
  their own until the full route, and repair closed paths on the first
  route's estimate that the full route then left at up to -138.3 ps.
- The straight trunk's M6 run shares its row with the band's buses. Its
  coupling, and whether its markers are among the 514 on M6, were not
  read.
- The top's utilization after repair, 53.2%, is 0.2 points over the
  specification's 52% plus one point.
- The straightening stops when it finds no trunk net in a route or guide
  file, which was seen on K26's guides with the trunk nets taken out
  ("no trunk net drawn"), but a file that lacks only some of them passes.
