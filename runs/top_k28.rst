.. ------------------------------------------------------------------
.. top_k28.rst
.. Repair on the global route kept by an incremental route
.. ------------------------------------------------------------------

===========================================================
Runs K28 to K35: Repair Kept by the Route, Fitted Estimate
===========================================================

Runs K28 to K34 repeated the top's repair stage (stage 6_1) on run K26's
first route, on the outline at the targets, each in a build folder of its
own with four threads and a copy of the flow that differed in the points
named below. They start from K26's databases after the shift-hold repair
and from its first route's segments, which K28's first round repeated
exactly (setup -138.3 ps, 233 congested cells). Each of K30 to K33 took 6
to 13 minutes. Run K35 is the committed flow (commit f44832f) in the main
build at eight threads.

1 Cause
=======

Run K26's repair closed setup to +5.1 ps and hold to +10.0 ps on the first
route's estimate, and the full route that followed left -138.3 ps, -13.0 ps
and 156 slew misses (runs/top_k26.rst, section 4). That route starts again
from nothing, so nets that repair never touched were drawn along other
paths. The worst path after it began at a register whose clock arrived
47 ps later than at its capture register, because the leaf net of that
register had been drawn round the congested cells.

A second repair round on that full route, followed by a second full route
(K28), shows the same effect again. The second route left only 45
congested cells, but setup fell to -270.3 ps on 285 endpoints, with a
launch clock 114 ps later than the capture clock on the solver's sums and
an AOI21x1 driving 46.7 fF at 592 ps of slew on a net that the first round
had left short.

The estimate itself reads too little delay. On run K15b's route the
extraction read -125.4 ps where the routed estimate had read -10.6 ps, with
27% more capacitance on the long nets and 2.3 times the planned vias
(``make correlation``).

2 Fixes
=======

Only the nets that repair and legalisation change are routed again. The
stage records every cell's master and connections before repair, starts
the router's incremental mode before the legalisation, moves each cell
whose master or connections changed once and back so that the router
marks its nets, and ends the incremental route. Every other net keeps its
first route. The router's report of that route covers only the rerouted
nets, so the congestion check stays with the first route (stage 6_0).

The estimate takes layer values fitted to an extraction.
``scripts/layer_rc_fit.tcl`` (``make layer-rc-fit``) reads a global route, a
routed database of the same placement and its extraction, and fits one
capacitance factor per layer (each net's estimated capacitance shared by
its layers) and one factor each for the wire and via resistance, by least
squares on every signal and clock net. On run K15b's route (48,583 nets) it
gave the following factors on the kit's values.

=====  ==========  ======  ======  ======  ======  ======  ======
Wire   Vias        M2 C    M3 C    M4 C    M5 C    M6 C    M7 C
=====  ==========  ======  ======  ======  ======  ======  ======
0.973  1.193       1.128   0.901   1.345   0.861   1.376   1.074
=====  ==========  ======  ======  ======  ======  ======  ======

With these values the estimate of K15b's global route reads -141.5 ps
against the extraction's -125.4 ps, with that run's own lane views. The
values are committed as ``flow/top_layer_rc.tcl`` and read by the top's
repair stage only. The fit was shown failing on a global route given as the
routed database (``make layer-rc-fit-fault``: "has no routed signal
wires").

3 Results
=========

The table gives the stage's own figures after it ends: setup at SS with
the number of failing endpoints, hold at FF, the pins over the slew limit
and the top's utilization. K29 and K31 used an earlier set of fitted values
(capacitance and wire resistance from the same kind of fit, vias from a
fit on the worst paths' nets only) whose script is not committed; their
figures, and the rows marked "fitted" below, are read with those values.

=====  ============================================  ===============  ========  =====  ===========
Run    Stage 6_1                                     Setup (ps)       Hold      Slew   Utilization
=====  ============================================  ===============  ========  =====  ===========
K26    repair, full route                            -138.3 (68)      -13.0     156    53.2%
K28    two rounds of repair and full route           -270.3 (285)     -19.7     312    53.6%
K29    K28 with fitted values, after round one       -193.1 (282)     -12.7     172    53.4%
K29    the same, after round two                     -393.9 (568)     -51.0     334    53.9%
K30    repair, route of the changed nets             +2.1 (0)         +5.1      0      53.2%
K31    K30 with fitted values                        -11.6 (5)        +5.3      1      53.4%
K32    K31 with power recovery after setup repair    -21.7 (58)       +4.6      1,990  53.0%
K33    K30 with the committed fit                    -4.5 (2)         +5.8      4      53.4%
K34    K33 with the first route made in the session  GRT-0183         --        --     --
K36    K33 with a slew margin of 10% for 25%         +0.1 (0)         +7.0      4      53.2%
K37    K36 with power recovery and repair_design     -3.3 (2)         +4.4      1      53.4%
       again after setup repair, before hold
K38    K34 with the lanes' and macros' nets held     GRT-0183         --        --     --
       from repair by name
K38b   the same, held on the nets themselves         -21.2 (80)       -3.7      21     53.1%
K39    K36 with a full route after its repair, then  -281.4 (775)     -126.2    476    53.2%
       a second repair round (figures after the
       full route; the second round hit GRT-0183)
=====  ============================================  ===============  ========  =====  ===========

Read with the fitted values, K26's result stands at -292.4 ps on 354
endpoints (hold -18.7 ps, 219 slew misses) and K30's at -59.4 ps on 180
(hold +2.6 ps, one slew miss). The route of the changed nets is therefore
the main gain, and repair on the fitted estimate adds about 48 ps. The
same first route reads -239.2 ps with the kit's values and -353.6 ps with
the committed fit (K33, 800 endpoints before repair). Repair then added
2,185 buffers net and resized 713 cells (412 of them to SLVT), against
1,673 and 326 with the kit's values (K30).

The incremental route of K33 rerouted 7,527 nets after 6,386 cells had
changed. Its report holds only those nets (455,875 of 6,304,639 units of
demand, no overflow among them). Whether the router, with the first
route read from its segments, routed them against the first route's
usage or against an empty grid is not shown by the report.

K34 made the first route in the same session, so that the incremental
route would certainly see its congestion. The estimate then routes every net that
repair changes at once, and repair_design stopped as in K26:

::

    [ERROR GRT-0183] Net lane_xi\[349\]: heap underflow during 3D maze routing.

K38 and K38b also made the first route in the session, with the 10%
slew margin, and held every net with a pin on a lane or a macro (6,992
nets) out of repair, so that no repair buffer would stand over a block
while the estimate routes its net. In K38 the nets were named to the
timing engine, which found none of those with escaped brackets, and
repair stopped on GRT-0183 again. In K38b they were held in the database,
and repair ran through and ended at setup -21.2 ps on 80 endpoints, hold
-3.7 ps and 21 slew misses. Its first route, made with the fitted values,
left 247 congested cells and read -286.4 ps before repair. Its
incremental route rerouted 5,305 nets and its report again held only
those nets (341,690 units of demand), so that report does not tell
whether the router saw the first route's congestion in either case.

K39 tried to keep the full route's lower congestion and repair its
result once more, routing only what the second round changed. Its full
route after K36's repair left 53 congested cells, against 233 in K26, but
read -281.4 ps on 775 endpoints, hold -126.2 ps and 476 slew misses with
the fitted values, and the second repair round, with the router now
running under it, stopped on GRT-0183 (net23375).

The slew margin of 25% had been set for the kit's values, whose slews the
extraction read up to a third higher (run K7). With the fitted values
repair_design added 1,607 buffers at that margin and 1,132 at 10% (K36),
which closed setup and hold and took the utilization from 53.4% to 53.2%,
so the stage now keeps 10%.

K32's power recovery took the utilization from 53.3% to 52.9% after setup
repair but downsized cells past the slew limit (2,082 pins over it), so it
is not used. In K37 repair_design after the recovery took the 2,396 slew
misses back to one and the utilization from 52.7% back to 53.3% before
hold repair, and the stage ended at 53.4%, above K36's 53.2%.

4 Run K35
=========

K35 runs the committed flow of commit f44832f from K26's first route in
the main build at eight threads. Its stage 6_1 gave K33's figures exactly
(setup -4.5 ps on 2 endpoints, hold +5.8 ps, 4 slew misses, 7,527 nets
rerouted, 53.4%). Its detailed route started at 21:22 and converged far
more slowly than K26's, as the router's markers after each iteration show
below, beside K26's (same stage inputs up to the repair) and K38b's (four
threads for the stage, eight for the route, beside K35).

=========  ========  ========  ========
Iteration  K26       K35       K38b
=========  ========  ========  ========
0          75,701    95,180    91,627
1          33,555    47,469    44,642
2          30,240    43,268    42,088
3          13,167    26,856    --
4          9,565     22,894    --
5          7,858     19,980    --
6          6,908     18,262    --
7          6,206     17,119    --
=========  ========  ========  ========

After iteration 7 K35 held 2,768 shorts and 2,178 end-of-line keep-out
markers on M2 and 1,337 shorts on M6, against 793, 774 and 285 in K26 at
iteration 8, and 97,879 um of M7 wire against 59,880 um. K35 was stopped
at 23:29 after eight iterations, and K26's rerun of the same stage at
21:10 after thirteen, which repeated the earlier K26 route's markers
exactly. K38b, whose first route was made in the session, kept close to
K35 in its first three iterations, when it was stopped, so the first route's congestion seen or
not by the rerouted nets does not explain the difference alone. The
rerouted nets are the long, repaired ones, routed in one incremental
pass after the first route's 30 congestion rounds had ended, which is the
likelier cause, but it was not measured.

5 Open
======

- Whether the rerouted nets see the first route's congestion when it is
  read from its segments is not known. If they do not, the detailed route
  must find room for them and their estimate is short by whatever detours
  that costs.
- The cause of GRT-0183 was not found. It stops any route of the changed
  nets while repair runs, whether started by the stage or by the estimate.
- The top's utilization after repair, 53.2% with the 10% slew margin, is
  0.2 points over the specification's 52% plus one point.
- The fit comes from run K15b's route on the old outline. The route on the
  outline at the targets has not yet been extracted, so the fit has not
  been repeated there, and the fitted values' own error there is unknown.
- K28 to K34 ran at four threads and K35 at eight; K28's first round gave
  K26's eight-thread figures exactly.
