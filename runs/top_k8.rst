.. ------------------------------------------------------------------
.. top_k8.rst
.. Routed top with merged grid pads and the plain trunk rule
.. ------------------------------------------------------------------

===========================================
Run K8: Routed Top, Merged Pads, Plain Trunk
===========================================

K8 rebuilt the top with ``make gds-top`` on the scripts of commit 68d4245,
at eight threads, from the power grid on. It carries the M6 pad merge of
the grid (``merge_m6_pads``) and the plain routing rule on the trunk and
H-tree. The first detailed route was stopped in its twentieth round when
the session ended. The second ran from the same global route and repeated
the first one's marker counts round by round. The own checks ran with the
scripts of 68d4245, and the sign-off ran on the final database with the
configuration of commit b282181, which reads the macro Liberty copy
without power tables (``signoff run signoff/craterellus.toml -j 6
--record``). It ran twice. The scratch copy held the lane's database but
not the lane's own sign-off run, so the first run failed the levels check
and counted the lanes at no power. The second ran after the lane's run of
the same GDS and RTL (run L5) was copied into the scratch copy, and its
figures are the ones below and in runs/signoff.csv.

=======================  =======  =================================================
Stage                    Minutes  Result
=======================  =======  =================================================
placement to shift hold  11       target 541.3 ps at SS, 29 delay buffers
global route             32       0 overflow, 1,117,140 um, +5.9 ps routed estimate
detailed route           103      57,915 markers on the first pass, 2 after 56 rounds
finish and GDS           3        16,076 um2 of cells and macros without fill
sign-off                 55       SIGNOFF FAIL, 23 checks passed, see section 3
=======================  =======  =================================================

The detailed route peaked at 29.9 GB in its last phase, against 13.2 GB in
run K7. The two markers are an M3 spacing between ``net14692`` and VSS at
(218.49, 150.68) um and an M6 short between ``net14033`` and the edge of
``u_lane_4`` at (282.80, 123.73) um.

.. image:: pictures/top_final.png

1 Clock tree
============

The trunk nets now stay on M6 and M7 for their whole length. The
following table gives the routed length of the trunk nets in um, from
``report_wire_length`` on each final database.

========================  ======  ======
Net                       K7      K8
========================  ======  ======
``clock_trunk_1_net``     124.5   115.1
``clock_trunk_2_net``     201.3   130.1
``clock_h0_net``          193.6   129.5
``clock_h1_half_0_net``   78.1    73.1
``clock_h1_0_net``        163.4   135.7
``clock_h1_1_net``        144.2   129.3
========================  ======  ======

The extracted arrivals at SS fell by 60 to 105 ps. They are given in the
following table, in ps, at the input of each node. They are late arrivals
with the SDC's 5% derate, as in run K7's record. Without it, the lane
``clk_dp`` pins of K8 are at 424 to 447 ps from the ``clk_smp`` pin.

=====================  ======  ======
Node                   K7      K8
=====================  ======  ======
``clock_h0``           251.8   207.2
``clock_h1_half_0``    340.4   266.1
``clock_h1_half_1``    317.2   267.0
``clock_h2_0``         454.6   360.1
``clock_h2_1``         466.6   365.7
``clock_h2_2``         423.4   358.7
``clock_h2_3``         422.1   353.8
taps                   460-516 391-413
lane ``clk_dp`` pins   520-579 452-477
=====================  ======  ======

The clock report on the final database gives the lanes 561 to 601 ps
from the ``clk_smp`` pin, the top registers 554 to 604 ps, and 12 to 18 ps
of skew across each lane with its macros. Lane 3's macros (601.3 ps) and
the latest top register (603.5 ps) are the only sinks over 600 ps. The
sign-off's port-register skew now passes.

The top's registers still stand apart by group. The following table gives
the late arrival at SS of each group's clock pins on the final database,
with the SDC's 5% derate, in ps. The tree stage had matched the group
means within 20 ps on placement parasitics (527.8 to 547.9 ps without
derate), one BUFx2 of about 20 ps being its step.

=========  =====  ======  ======  ======
Group      Sinks  Min     Mean    Max
=========  =====  ======  ======  ======
leaf_0     173    603.7   606.1   608.3
leaf_1     519    614.1   618.2   622.2
leaf_2     676    633.0   639.1   644.7
leaf_3     942    621.6   629.5   639.7
leaf_4     682    614.8   620.2   628.2
leaf_5     706    609.2   616.8   623.5
leaf_6     758    598.2   602.7   606.4
leaf_7     312    591.2   597.5   603.4
sol        4234   604.0   615.8   635.3
macros     32     598.6   619.1   642.2
=========  =====  ======  ======  ======

Groups 2 and 3 are the latest because their taps are (411 and 413 ps
against 391 to 399 ps), behind ``clock_h2_1``, whose net runs through the
middle of the band beside the solver.

2 Timing
========

The flat timing gives the figures below, in ps.

=====  ======  =========  =========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS
=====  ======  =========  =========  ========
func   SS      -170.6     -49,162    +15.7
func   FF      +71.7      0          -14.1
shift  SS      +204.6     0          +18.3
shift  FF      +460.8     0          -14.0
=====  ======  =========  =========  ========

The routed estimate had +5.9 ps. Two kinds of path make the difference.
One BUFx3 at (338.9, 131.8) um drives ``hist_addr[6]`` to lanes 0 to 4
over 402 um of wire (141 um of it on M4 and 51 um on M2), which takes
665 ps to lane 0 and loads the buffer with 100.7 fF against 92.2 fF. The
synchronous reset ``rst_top_n`` leaves a SDFHx1 at 171 ps and crosses the
band through four buffer levels to the register file, 945 ps in all, with
the capture register's leaf 84 ps earlier than the launch register's. The
sign-off's worst setup path is this reset path (-154.5 ps, 1,054
endpoints). Its worst hold path runs from ``res_msum[327]`` to
``u_regs.msum[327]`` (-12.8 ps at FF, 296 endpoints), against -68.7 ps in
run K7.

3 Sign-off
==========

The following lines are from the sign-off's summary.

::

    OPEN  electrical   0 of 13 items passed
            fail slew/func/SS: 504 pins over; worst req_wdata[12]$_DFFE_PP_/SI 1.365 ns (at most 0.32), place14294/A 0.5051 ns
            fail capacitance/func/SS: 1 pins over; worst place14039/Y 100.7 fF (at most 92.16)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.15447 ns, rst_top_n$_DFF_P_/QN to u_regs.xsum[306]$_SDFFE_PN0P_/D; 1054 of 26520 endpoints miss
            fail hold/func/FF: -0.012841 ns, res_msum[327]$_DFFE_PP_/QN to u_regs.msum[327]$_SDFFE_PN0P_/D; 296 of 26515 endpoints miss
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row craterellus:clocks: remove the row
    OPEN  routing      4 of 6 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row craterellus:ir: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row craterellus:drc: remove the row

The run ended in SIGNOFF FAIL with 23 checks passed. DRC, IR drop and the
port-register skew (22.4 ps at SS against 44.4 ps) pass, and failed only
on their pending rows of run K7, which the scratch copy still held and
which are now removed. The M6.S.2 markers of run K7 are gone with the merged pads, and
the M6.W.3 and M7.W.3 markers with the plain trunk rule. The drop is
0.73% on VDD and 0.80% on VSS with the macro copy: the kit's own macro
power tables, which the sign-off had added to the specification's figure,
gave K7 its 2.48%. The power is 209.5 mW, of which the lanes take
135.4 mW by their own run and the macros the specification's 46.4 mW.
Equivalence, RTL, gate-level simulation, LVS, mutants, planted faults,
levels, power and the port budgets pass.

The own checks give: scan shift through all 18 chains PASS, SLVT 0.1% of
53,628 cells, every net within M7, the final floorplan check 25 of 25 with
45.0% utilization, and the four-state reset simulation PASS.

4 Fixes after the run
=====================

The slew misses are the head of the bus scan chain (a port gate whose
output is constant in functional mode, so repair never buffered it) and
long nets whose extracted slew stands above the routed estimate. The
scan stage now puts repeaters on the chain's head, and the routed repair
keeps 25% slew and 10% capacitance margins (commit b282181). The tap
buffer between each last H-tree node and its tap's cells is gone (commit
abce67e), which the tree stage estimated at 15 ps less to every sink. The
routed repair now splits every net longer than 150 um and keeps 50 ps of
setup margin (commit 9a785a2, reverted after run K11). The reset tree of ``rst_top_n`` reaches
every register of the band in one cycle, and a register stage per lane
column in the RTL would give it a cycle of its own; that change was not
made.

5 Runs after K8
===============

Three runs took these fixes from K8's placement, each in a scratch copy at
its own commit. Their global-route figures are given in the following
table, in ps, after each of the two repair rounds.

=====  =======  ===========================================  =======  =======  ====================
Run    Commit   Change over the run before                   Round 1  Round 2  Slew misses after
=====  =======  ===========================================  =======  =======  ====================
K8     68d4245  --                                           -73.8    +5.9     5
K9     b282181  chain head repeaters, slew and load margins  -84.5    -37.8    18
K10    abce67e  no tap buffers                               -57.4    -156.5   31
K11    9a785a2  150 um wire limit, 50 ps setup margin        -73.4    -181.7   152
=====  =======  ===========================================  =======  =======  ====================

In K10 and K11 the second round ended worse than the first: the nets that
the first round buffered were routed again longer than estimated, and K11's
wire limit inserted 1,009 buffers in 765 nets over its two rounds, in a band
whose M6 is the only horizontal layer above the grid's pads. The worst
paths of both end at the solver's result registers and the register file,
with a capture clock 60 to 70 ps ahead of the launch clock on the routed
estimate, so the top's leaf groups, balanced by their means on placement
parasitics, stand apart once routed. K9 was stopped in detailed routing,
since K10 carries its changes, and K11 too, since its settings made the
estimate worse; they were reverted (commit 32c7949). K10 was in detailed
routing when this record was written.
