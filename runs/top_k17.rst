.. ------------------------------------------------------------------
.. top_k17.rst
.. Outline at the utilization targets, grid and trunk trials
.. ------------------------------------------------------------------

==========================================================
Runs K17 to K20 and L9 to L12: Outline at the Targets
==========================================================

The outline was re-derived from the utilization targets and the die-area
limit of 90,300 um2 (design specification, section 8.1). The lanes fill the
475 um that the area gives at 2.5:1, so the lane core became 52.704 um wide
and as tall as its area at 58% needs, and the band took the height that the
top's 52% gives. Runs L9 to L12 hardened the lane in that shape, and runs
K17 to K20 took the top to its global route in scratch copies at four or
six threads, with the lane of run L9.

1 Outline
=========

The floorplan stage gave the following figures (run K17's report).

::

    cell_area_um2                  6503.9
    scan_growth_um2                 669.2
    placed_estimate_um2            8033.9
    macro_area_um2                 8239.6
    lane_width_um                  54.864
    lane_height_um                124.200
    die_width_um                  473.904
    die_height_um                 190.080
    band_height_um                 61.560
    placeable_area_um2            31220.8
    utilization_estimate_pct         52.2

The die is 90,080 um2 at 2.49:1, against 93,430 um2 at 2.23:1 before. The
band lost 12.4 um, and the slab under the macros is 24.4 um tall against
36.8 um, so rows now also stand between the macro pairs and under the
64x64 macros, as the placement of K19 shows.

.. image:: pictures/top_k19_place.png

2 Lane (L9 to L13)
==================

Run L9 hardened the lane at 54.864 x 124.2 um with the growth allowance
raised from 8% to 11%. Its utilization came to 57.8% against 58%, and its
sign-off failed on one hold path at FF:

::

    fail hold/func/FF: -0.000902 ns (at least 0), offset[10] to offset_q[10]$_DFF_P_/D;
         1 of 5742 endpoints miss, by 0.000902 ns in all

The port budgets count from the register nearest the mean clock arrival,
and the extraction moved that reference about 11 ps against the port
registers of ``offset``, whose clock comes late in the tree. The global
route had repaired hold with 10 ps of margin. Padding the register inputs
for 10 ps more at the global route (L10) took 349 hold buffers, and the
incremental route after them ran for 28 minutes without ending, so it was
stopped. The pad moved to the repair before routing. With the macros' read
data padded too (L11), the global route ended with 7 overflows beside the
``cm1`` pins; without them (L12), the second repair round stopped on
GRT-0232. L13 gives the global route 20% of each layer in reserve instead
of 25%, as the tool proposed 16%, and routed to 0 markers.

The following table gives the lane runs.

====  ============================================  =========  ========  ===========  =========
Run   Change                                        Setup      Hold FF   Utilization  Sign-off
====  ============================================  =========  ========  ===========  =========
L8    old shape 52.6 x 126.4 um (before)            +22.1      +2.0      59.5%        PASS
L9    new shape, growth 11%                         +13.5      -0.9      57.8%        FAIL
L10   6 ps port pad at the global route             --         --        --           stopped
L11   pad before routing, with the read data        --         --        --           7 overflows
L12   pad before routing, register inputs only      --         --        --           GRT-0232
L13   20% layer reserve at the global route         +27.8      +3.3      58.0%        PASS [1]_
====  ============================================  =========  ========  ===========  =========

.. [1] Every check passed but the record, whose areas were those of the
   old shape until the sign-off was run again with ``--record``.

In L13 the routed ``clk_acc`` mean stands 6.7 ps before ``clk_dp`` (137.7
against 144.4 ps at SS from the lane's pins), against 14.7 ps after it in
L8, because the delay string at the ``clk_acc`` root now aims at the offset
that routing adds. The power is 17.0 mW and the wire 105,186 um.

3 Placement
===========

The first placement on the new outline kept none of the buffers of
timing-driven placement, so that repair would buffer on the final
positions (the cause of K15's slew). Repair with the 120 um wire limit then
built chains of sixty buffers on the high-fanout nets, as on ``apply``:

::

    9    9.3   98.3  102.0  102.0 v apply$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   10    9.8   24.2   45.5  147.5 v load_slew25452/Y (BUFx6f_ASAP7_75t_L)
   11    9.6   21.0   30.6  178.1 v load_slew25451/Y (BUFx6f_ASAP7_75t_L)
  ...
                             -1348.1   slack (VIOLATED)

The placement now keeps the buffers of the second timing-driven pass only,
which runs at 19% overflow, where the cells stand close to their final
places, and drops those of the first pass at 63%. The following table
gives the stages of the trials, which share this placement.

=======================  ==============  ===============
Stage                    First attempt   Kept below 30%
=======================  ==============  ===============
global placement, setup  -26,757.3 ps    +12.1 ps
placement, setup         -1,348.1 ps     +65.8 ps
repair, start of setup   -423.0 ps       --
repair, setup and hold   --              +22.3 / +7.4 ps
shift hold               --              +251.0 / +10.0 ps
=======================  ==============  ===============

After the shift-hold stage the top's cells and macros fill 52.6% of the
area that the top can place in (16,408 um2), against the estimate of 52.2%.

4 Grid and Global Route Trials (K17 to K22)
===========================================

A review of the new plan (design review, R7-1) found that the band's M6
carried far fewer tracks than the plan counted: every rail climbed straight
to M7, so each M7 strap column held an M6 pad at each rail, and a
horizontal M6 wire passes such a column in only 20 of every 32 row gaps.
The same pads explain part of the gap between the routed estimate and the
extraction. The correlation script on K15b's route (``make correlation``)
found 2.3 times the vias that the global route planned, 4.2 times on V5,
and 27% more capacitance on the long nets, 65% of it coupling. The global
router counts the pads as free track, so only the detailed route meets
them. The trials therefore ran the same placement with the following
changes.

====  ==================================================  ===========================================
Run   Change                                              Global route
====  ==================================================  ===========================================
K17   rows between the macro pairs, old grid              stopped at round 22 of 50 (45 min)
K18   K17 with the lanes' grid (M5 and M6 straps)         stopped at round 22 of 50 (45 min)
K19   K18 with the trunk rule (160 nm, 96 nm apart),      50 rounds without removing the overflow;
      25% reserve                                         the rule dropped on ``clock_h1_0_net`` and
                                                          ``clock_h1_1_net`` and 50 more rounds begun
K20   K19 with 40% reserve on M2, 30% on M3, 10% on M6    the same as K19
      and M7
K21   K19 with 15% reserve on every layer                 the same as K19
K22   K21 with a placement density of 0.53 (0.60)         stopped; its first two rounds left the same
                                                          overflow as K21's
====  ==================================================  ===========================================

K17 and K18 were stopped during their first global route, since the
router's model does not see the grid's pads and the two would have routed
alike. Two rounds of the global route on the same placement, with a
congestion report, give the overflow that each setting starts from, and
K15's placement on the old outline for comparison.

==========================  ======  ======  ======  ======  ======  ====  ======
Overflow after two rounds   M2      M3      M4      M5      M6      M7    Total
==========================  ======  ======  ======  ======  ======  ====  ======
K15 (old outline), 25%      3,119   559     2,080   182     1,314   61    7,315
K19, 25%                    12,884  759     17,708  208     11,730  583   43,872
K20 layer settings          5,699   201     10,247  81      9,893   563   26,684
K21, 15%                    3,208   116     4,572   64      6,131   483   14,574
K22, 15%, density 0.53      3,450   143     4,323   67      6,363   524   14,870
==========================  ======  ======  ======  ======  ======  ====  ======

Nearly all of the overflow is horizontal, on M2, M4 and M6, over the
middle 200 um of the die (x from 120 to 320 um) and over the whole height
of the band, where the solver, the register file and the sequencer stand
and the read bus, the exchange and the wraps pass through. A lower
placement density does not change it, so the demand is the through-traffic
and not local crowding. The band lost 12.4 um, and with it about a sixth of
its horizontal tracks, while the bits that cross its middle stayed the
same.

5 Clock Report with the Trunk Allowance
=======================================

The clock report now runs at SS, TT and FF in both modes, gives each
regional gate's enable slack, and reads the trunk and H-tree nets once more
from a copy of the extraction with their coupling capacitance doubled. On
K15b's routed top every figure passes but the allowance:

::

    SPEF: 109.0 fF to ground and 143.6 fF of coupling, 252.6 fF in all, are read as 396.3 fF
    lane     max_ps doubled_ps  added_ps   skew_ps
    3         579.0     679.1     100.1      25.7
    top       584.9     686.4     101.5
    FAIL ss func with trunk allowance top registers insertion 686.4 ps, over 600 ps

The trunk rule of K19 gives the trunk a fifth of its resistance and about a
third of its coupling to the buses beside it. It is in the flow, but no
trial has routed it, and the global route dropped it on the two first
H-tree branches once the band was congested.

6 Repair After Routing
======================

A trial on K15b's routed database found why a detailed route of changed
nets broke nets that it had not touched (run K7). Extraction strips the
router's patches from the session's database; every net that keeps its
guides is routed again in full; and the router's first pass rips up every
net of a worker, so untouched nets lose their links where they cross a
worker's edge, and a pin that straddles a worker edge stops the route
(DRT-1231). A first pass that routes only the new nets, on workers whose
edges fall on site edges, gave 0 broken nets on a 440-net test. On K15b the
sizing and 181 hold buffers read +0.04 ps setup and +5.0 ps hold on the
repair's own estimate, and the incremental route of 817 nets came down from
3,838 to 264 markers in six passes before a later pass stopped on DRT-1231
again. With every worker edge on a 9-gcell grid, whose lines fall on site
and row edges, no pass stopped on DRT-1231 or on a broken net, but the
nets at the remaining edge pins had to be routed again (2,280 nets in all),
and three passes took the markers from 8,203 to 4,970 and 2,671 in 89
minutes before the trial was stopped. The stage is not yet in the flow,
which still swaps thresholds only, and no result of it has been extracted.

7 Open
======

* The outline at the targets does not finish its global route. The next
  step is to take demand off the middle of the band: the sweep read bus
  carries two 256-bit halves towards the solver, and the solve takes 1,278
  of its 4,096 cycles, about 1,040 of them in the sweep, so a read bus of
  half the width at two cycles a word would take about 2,320.
* No top run on the new outline has reached the detailed route, so setup,
  hold, slew, flat timing and the clock report with the allowance stand at
  K15b's figures.
* The threads of the trials (four or six) differ from the flow's eight, so
  their figures are not those that ``make`` would give.
