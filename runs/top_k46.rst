.. ------------------------------------------------------------------
.. top_k46.rst
.. Two-beat read bus, full route and detailed route
.. ------------------------------------------------------------------

=====================================================
Runs K46 and K47: Two-Beat Read Bus and Full Route
=====================================================

Run K46 is the top of commit b251d94 built by make from synthesis to the
repair stage (6_1) in the main build at eight threads, on the lane of run
L13. The RTL change of commit 54082e4 sweeps a word every second cycle
and carries it on the read bus in two beats of 128 bits, so each half of
the bus is 128 wires wide instead of 256 (design specification, sections
5.1 and 8.2). The flow is unchanged from commit e075ec4: the repair stage
routes only the changed nets. K47 takes K46's first route (stage 6_0)
through the repair stage with a full route of every net after repair, in
a folder of its own at six threads, with a copy of the flow that differs
from the committed one of commit 1ff295b only in its file paths.

1 First Route
=============

The first route of the outline at the targets had ended with 969
overflows before its last rounds and up to 235 congested cells over the
macros of lanes 2 to 4, in 25 to 54 minutes (runs K25 and K26). With the
two-beat bus it ends after 13 extra rounds with no overflow and no
congested cell, in 6 minutes 39 seconds:

::

    M6       1155527        302539           26.18%             0 /  0 /  0
    Total    6264284       1482135           23.66%             0 /  0 /  0
    global route: no congested cells
    setup_wns_ps                 -8.5
    hold_wns_ps                   6.6
    slew_violations                50

These figures use the kit's layer values, as stage 6_0 does. Synthesis
gives 51,331 cells at the top, and placement 52.1% utilization before
repair.

2 Repair and the Two Routes after It
====================================

Both runs repair the same first route with the fitted layer values, from
-89.8 ps on 499 endpoints, and then route either the changed nets (K46,
2,110 cells changed) or every net (K47). The estimates after the route
are given in the following table, with K43 and K40 from the 256-bit bus
for comparison.

==============================  ===========  ===========  ===========  ===========
Figure (fitted layer values)    K43          K40          K46          K47
                                256, inc.    256, full    128, inc.    128, full
==============================  ===========  ===========  ===========  ===========
Setup WNS (ps)                  -11.2        -281.4       -3.4         -22.8
Setup TNS (ps)                  -11.2        -48,343.4    -3.4         -222.4
Endpoints missing setup         1            --           1            30
Hold WNS (ps)                   -5.0         -126.2       +7.5         +7.1
Pins over the slew limit        0            476          1            26
Congested cells                 --           53           --           0
clk_sol arrivals (ps)           560.0-660.5  556.6-817.3  565.7-599.9  566.8-602.4
Top utilization (%)             53.2         53.2         52.6         52.6
==============================  ===========  ===========  ===========  ===========

The clock arrivals come from a probe session that is not committed and
reads the routed estimate of each run. Without the congestion over the
macros the full route no longer draws the solver's clock round it, and
``clk_sol`` spans 35.6 ps. K46's worst path is the read-bus chain from
``u_read_bus.select_amplitude[1]``, which reaches lane 1's 128 links
through four buffers and an inverter of fanout 43. K47's worst path is a
data path in the solver, from ``u_solver.u_mu.weight[4]`` to
``delta_mu[165]`` through 21 stages.

3 Detailed Route
================

Both detailed routes ran at the same time, K46 at eight threads in the
main build and K47 at six in its folder. The markers per iteration are
given in the following table, against runs K35 (256-bit bus, changed
nets) and K15b (old outline, converged), and with K48 (section 4).

=========  ========  ========  ========  ========  ========
Iteration  K15b      K35       K46       K47       K48
=========  ========  ========  ========  ========  ========
0          67,517    95,180    75,656    53,180    55,165
1          26,553    47,469    39,627    22,198    23,530
2          22,763    43,268    36,765    20,269    20,822
3          6,243     26,856    21,141    6,936     7,226
4          3,124     22,894    16,869    4,292     4,504
5          1,756     --        14,829    3,166     3,233
6          1,070     --        --        2,514     2,510
7          724       --        --        2,161     2,100
8          568       --        --        1,809     1,825
9          --        --        --        1,503     1,399
10         --        --        --        912       914
11         --        --        --        681       588
12         --        --        --        557       460
13         --        --        --        475       273
14         --        --        --        372       234
15         --        --        --        327       214
16         --        --        --        287       197
17         --        --        --        524       395
18         --        --        --        252       174
19         --        --        --        222       124
20         --        --        --        214       116
21         --        --        --        171       98
22         --        --        --        161       76
23         --        --        --        157       76
24         --        --        --        148       76
25         --        --        --        133       80
26         --        --        --        114       75
27         --        --        --        101       74
28         --        --        --        99        74
29         --        --        --        81        30
30         --        --        --        76        30
31         --        --        --        66        29
32         --        --        --        66        29
33         --        --        --        68        33
34         --        --        --        66        28
35         --        --        --        66        28
36         --        --        --        31        19
37         --        --        --        31        19
38         --        --        --        30        19
39         --        --        --        30        18
40         --        --        --        30        18
41         --        --        --        44        27
42         --        --        --        38        27
43         --        --        --        37        --
44         --        --        --        37        --
45         --        --        --        35        --
46         --        --        --        35        --
=========  ========  ========  ========  ========  ========

K46 was stopped after its sixth iteration. The route of the changed nets
converges about as slowly with the narrower bus as it did with the wide
one, so the slow convergence belongs to that route and not to the band's
capacity, while the full route now converges as fast as the route of
the old outline did in its first iterations. The repair stage was
therefore changed back to a full route after repair (commit 1ff295b).

K47's later iterations slowed down: the 15th took 22.6 minutes, 13.5 of
them in one batch of workers, so one region holds the router for most of
each iteration. Its markers after the 15th iteration are spread over the
layers:

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      8      0      1      0      3      0      1
    EOL                 11      0      2      0      5      0      1      0      3      0
    Metal Spacing        3      0     28      0      5      0      2      0     30      0
    Recheck              9      0      6      0      0      0      0      0      0      0
    Short               40      3     16      0     17      0      0      0     36      0
    eolKeepOut          42      0      6      0     31      0      3      0     15      0

The router writes its marker report only at its end, so where they lie
was not mapped. The trunk's guides, drawn straight by the flow, are not
the cause: K47's own global route had drawn each of the 12 trunk and
H-tree nets with the same M6 length along the same row (117.4 um for
``clock_h0_net`` and ``clock_trunk_1_net``), with at most 16 um of M7
more than the straight route. K47 reached 35 markers after 46 iterations; the session's end stopped it
during its 47th iteration, after 7 h 26 min of detailed route (iterations
0 to 46 in the table), so it has no final marker report and no database.
Its late iterations took from 7 seconds to 56 minutes each.

The picture shows K47's placement after the repair stage, drawn by
scripts/layout_png.py from the stage's database, with the same colours as
before: flops of the register file orange, of the solver green, of the
exchange and output banks red and of the read bus purple. Other cells are
brown, since the flattened netlist keeps module names on flops only.

.. image:: pictures/top_k47_route.png

4 Trunk Spacing in the Detailed Route (K48)
===========================================

Review R6-1 found the trunk's coupling able to break the 600 ps insertion
limit, and the global route could not keep a spaced rule on the trunk
over the congested band (runs K13b, K19 and K24). The flow draws the
trunk's and H-tree's global routes and guides itself, so K48 gives a rule
of 32 nm wires 96 nm apart on M6 and M7 to those 12 nets in the detailed
route alone (``create_ndr`` and ``assign_ndr`` in a copy of the stage),
on K47's global route, at eight threads in a folder of its own. Its first
iterations ran as K47's did (55,165, 23,530 and 20,822 markers against
53,180, 22,198 and 20,269). It stood at 18 markers after its 39th and 40th iterations and at 27
after its 42nd, ahead of K47 at every iteration from the 11th on, when
the session's end stopped it during its 43rd iteration, after 5 h 29 min
of detailed route. Neither run saved a database, since the stage writes
one only when the router ends.

5 Not Done
==========

The extraction, the correlation on a clean route, the threshold swap
stage, the clock report with the trunk allowance, flat timing, the scan
test and the sign-off of the outline at the targets all wait for a
detailed route that ends. The top's utilization after repair is 52.6%,
within one point of 52%, on the estimate only.
