.. ------------------------------------------------------------------
.. top_back_end.rst
.. Top scan, clock trunk, repair and routing runs
.. ------------------------------------------------------------------

===================================
Run K1: Top From Placement to Route
===================================

The top was taken from placement through scan stitching, its clock trunk
and leaf trees, repair and into global routing, against the routed lane's views
(abstract, SS and FF models, netlist and SPEF written from the lane's first
routed database). The runs used the working tree on top of commit
fb5899c, with the back-end scripts that were then committed in 2c8b452. Timing is setup at SS
and hold at FF with placement parasitics unless a stage says otherwise.

1 Scan
======

The stitched chains are listed in the following table. Each lane's two
chains pass through it unchanged and leave on their own port through a
buffer. The sample chain runs east over the band on the root branch, passes
the lockup latch ``scan_lockup_16`` (open while the root clock is low) and
runs back west on the solver's gated branch. Every synchronizer's first
stage is followed in its chain by its own second stage, so no chain ends on
one.

=====  ===========  =====  ==========
Chain  Branch       Flops  Wire (um)
=====  ===========  =====  ==========
16     root         4,770  12,016
16     ``clk_sol``  4,243  9,791
17     ``hclk``     87     207
=====  ===========  =====  ==========

2 Clock tree
============

The mux and the root buffer stand in the port strip at the southwest corner.
The trunk climbs the west channel, runs east along the rows between the
lanes and the macros to the middle of the die, and splits there into a
three-level H-tree of BUFx12f cells, whose nodes stand midway between the
taps they feed. The trunk nets carry a rule of double width and spacing on
M6 and M7. Each tap drives the lane's gate, a BUFx4 matched to it for
``clk_dp``, and a leaf buffer for the column's top registers. Behind the
gate a head buffer feeds two BUFx12f, one for each macro pair, because a
macro clock pin takes 25 fF. The solver's gate hangs off the H-tree root.
The tree builder built only the eight column leaf nets, ``clk_sol`` and the
local ``hclk`` tree. Every group was then brought to the lanes' register
mean with BUFx2 delays at its root (15 in all).

The lane's own latency was measured from its routed views at SS: 143.5 ps
mean on ``clk_dp`` (139.6 to 148.4) and 158.1 ps on ``clk_acc`` (152.3 to
164.6). The matched buffer reaches the ``clk_dp`` pin 14 ps after the gate
reaches ``clk_acc``, which cancels the lane's own difference of 14.6 ps.

The clock report after repair gives the following figures at SS, with
placement parasitics and midway between early and late arrival.

=========  ============  ==============  ===========  ==========
Lane       ``clk_dp``    ``clk_acc``     Macros       Skew (ps)
           mean (ps)     mean (ps)       mean (ps)
=========  ============  ==============  ===========  ==========
0          603.9         604.2           586.7        32.8
1          603.6         603.9           586.6        32.8
2          603.4         603.7           586.3        33.0
3          603.0         603.3           603.4        17.6
4          602.8         603.0           602.9        17.0
5          602.5         602.7           602.8        17.4
6          602.3         602.5           602.6        17.6
7          601.9         602.2           601.9        17.9
=========  ============  ==============  ===========  ==========

Skew is within the 100 ps limit in every lane. Insertion is not: the latest
lane register arrives at 610.7 ps, the latest macro pin at 612.2 ps and the
latest top register at 628.1 ps (top mean 604.9 ps, 9,014 pins). The report
therefore fails at this stage::

    FAIL lane 3 macros reaches 612.2 ps, over 600 ps
    FAIL top registers reaches 628.1 ps, over 600 ps

The same report with each lane's ``clk_acc`` latency raised by 150 ps
fails on skew in every lane (165 to 183 ps), as it must.

Placement parasitics price every clock wire at M5's resistance. The
trunk's 130 um climb and 226 um run east cost 44 and 102 ps of wire there,
and the routed trunk on M6 and M7 at double width should cost about a
third of that.

3 Timing
========

The stage figures are given in the following table.

==================  =========  =========  ==========
Figure              Scan       Tree       Repair
==================  =========  =========  ==========
Setup WNS (ps)      -238.7     --         -48.5
Setup TNS (ps)      -392.3     --         -48.5
Hold WNS, FF (ps)   -20.9      --         +6.6
Hold buffers        --         --         3,090
Top cells           48,323     50,556     54,656
Utilization         50.3%      51.8%      52.8%
==================  =========  =========  ==========

The tree stage's own report is taken before the constraints are read again
against the built tree, and is not a figure. The one failing endpoint
after repair is the first flop of the AHB chain, which ``scan_in[17]``
reaches from the west edge across the die::

    Startpoint: scan_in[17] (input port clocked by clk_smp)
    Endpoint: req_wdata[8]$_DFFE_PP_                 -48.5 slack (VIOLATED)

4 Global route
==============

Global routing ran on the repaired database with signals on M2 to M7, the
clock nets on M4 to M7, a layer adjustment of 0.25 and up to 50 rounds
against overflow. Its first pass ends with the overflow of the following
table, and after 22 rounds in 32 minutes it had not converged, so it was
stopped and no later stage ran. A separate pass with five rounds took the
double-width rule off the trunk nets ``clock_h0``, ``clock_h1_1``,
``clock_h2_1`` and ``clock_h2_2`` to relieve the congestion.

=====  =========  =========  ========
Layer  Capacity   Demand     Overflow
=====  =========  =========  ========
M2     725,255    263,879    51,142
M3     804,791    227,719    3,866
M4     717,453    297,110    59,865
M5     698,942    131,181    1,872
M6     640,533    306,020    12,267
M7     492,666    38,231     316
Total  4,079,640  1,264,140  129,328
=====  =========  =========  ========

5 Open problems
===============

The following items failed or were left unchecked.

* Insertion is 8 to 28 ps over the 600 ps limit at placement parasitics,
  with skew well inside its limit. The H-tree nodes and the trunk's run
  east stand in the rows between the lanes and the macros, which is the
  most crowded part of the band. Running the trunk and the upper H-tree
  levels above the macros, on M6 and M7, and dropping to the taps on M7
  would shorten no wire but would free those rows. The insertion must be
  judged again on the routed trunk.
* Global routing starts with an overflow of 129,328 (M2 51,142, M4
  59,865, M6 12,267), of which about 90% lies between y = 120 and 150 um,
  at the lanes' north edge and in the 5.4 um rows under the macros where
  about 640 pins of each lane escape. Lowering the layer adjustment from
  0.25 to 0.10 still left 81,003.
* The functional SDC gives the scan ports a zero budget against
  ``clk_smp`` instead of a false path, because the routed lane's model
  checks its ``scan_in`` pins and the false path left 16 endpoints
  unconstrained, which stops the global placement. ``scan_in[17]`` and
  ``scan_out[17]`` belong to the ``hclk`` chain and should be timed
  against ``hclk``. The one setup miss after repair is that port.
* The top was built against the views of the lane's first routed
  database. The lane was routed again afterwards and its views have not
  been written again, so the top's stages were run with ``make -o`` on the
  lane's views and on the lane latency table, to keep make from rebuilding
  the lane inside the top's run. The top must run again from synthesis
  once the views are new.
* Detailed routing, fill, the final database, the GDS, the clock report on
  extracted parasitics, a shift test of the top chains and sign-off were
  not run.
