.. ------------------------------------------------------------------
.. top_k13.rst
.. Register copies, trunk spacing and the wire model
.. ------------------------------------------------------------------

=====================================================
Runs K13, K13b and K14: Register Copies, Wire Model
=====================================================

Run K12 failed setup in the same groups as run K10: the register file's
read select behind ``u_regs.access_addr``, its result registers behind the
single reset register ``rst_top_n``, and the coefficient registers behind
the write decode. K13 took the RTL change of commit 80dc6c3 through the
top's flow in a scratch copy at eight threads, with the lane of run L5.
K13b added a spacing rule to the trunk (design review, R6-1), and K14 a
wire model scaled to the extraction. The last two ran only to the global
route.

1 Register Copies (K13)
=======================

``rst_top_n`` now has two copies on the same stage, ``rst_regs_n`` for the
register file and ``rst_solver_n`` for the solver and its read bus, and
each lane's registers in ``crt_calib_regs`` have their own registered lane
match and field index. Synthesis keeps every copy. The testbench (15 of 15
runs), coverage and mutants pass on the new RTL, and
``scripts/equiv_change.sh`` proves ``crt_calib_regs`` equivalent to the
module before the change (4,484 of 4,484 points).

The following table gives the worst slack of each group on the database
after the global route, both runs estimated the same way (placement
parasitics), in ps.

==========================================  =====  =====
Endpoints                                   K10    K13
==========================================  =====  =====
``u_regs.lane_data_q``                      +8.5   +91.5
``u_regs`` result registers                 +89.3  +164.6
coefficient registers (``lane_mu``)         +31.0  +106.7
``ra_rdata``                                +87.9  +69.8
solver result registers (``res_*``)         +48.5  +34.0
solver registers                            +53.7  +44.2
==========================================  =====  =====

The global route converged in 21 rounds (1,142,102 um). Its routed
estimate read -26.0 ps before repair and -115.0 ps on 41 endpoints after
the second round. The detailed route went from 66,363 markers to 6 in 27
rounds and to one in 52, and was still in its sixtieth of 64 rounds, on
one core, when these records were written, three hours after it started
(it shared the machine with runs K12 and K14). K13 therefore has no
extracted timing yet, and whether the copies close the groups that fail
in K12 once extracted is not known.

2 Trunk Spacing Rule (K13b)
===========================

K13b gave the trunk and H-tree nets a rule of twice the plain spacing on M6
and M7 (``create_ndr -spacing {M6:M7 *2}``), built in the tree stage, and
routed K13's netlist. The global route stopped with GRT-0116 after its 50
rounds, with 16% more wire than K13, as the following lines from its
congestion report show.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              850307        378310           44.49%             1 /  0 /  5
    M6              728704        287380           39.44%             1 /  1 /  2
    M7              574505        131083           22.82%             0 /  1 / 10
    Total          4865643       1991186           40.92%             3 /  2 / 20
    [INFO GRT-0018] Total wirelength: 1320188 um

The rule was taken out again, and review R6-1 stays open.

3 Routed Estimate Against the Extraction
========================================

On run K10's netlist the global route's estimate and the sign-off's
extraction were compared endpoint by endpoint. The estimate came from a
fresh global route of the routed stage's database with the flow's layers
and options and no repair (``estimate_parasitics -global_routing``, WNS
-0.2 ps). The extraction was the sign-off's own (WNS -198.5 ps, 858
failing endpoints). The following table gives the extracted slack minus
the estimated slack, in ps.

================================  ======  ======  ======  ======
Endpoints                         Mean    p5      Median  p95
================================  ======  ======  ======  ======
all 26,746                        -19.3   -107.1  -2.0    +8.7
the 858 failing at the sign-off   -122.8  -164.1  -132.8  -51.9
================================  ======  ======  ======  ======

On the failing paths the launch and capture clocks both arrive about
48 ps later once extracted, so the clocks change the slack by only 3 to
6 ps. The data paths grow by 127 ps on average, 72 ps of it in wires and
51 ps in cells, which see slews up to twice the estimate. Over the 2,427
data nets of the failing paths the extracted capacitance is 25% above the
estimate, and 64% of it is coupling. The resistance is 8% above it, since
the detailed route puts down 2.7 times as many vias as the global route on
nets over 20 um. The routed wires are only 4% longer than the guides. A
fit of the extracted capacitance to the routed length per layer, over
11,662 nets of 20 um or more, gives the ratios below to the kit's layer
values.

=====  =====  =====  =====  =====  =====
M2     M3     M4     M5     M6     M7
=====  =====  =====  =====  =====  =====
1.06   1.01   1.26   1.05   1.26   1.23
=====  =====  =====  =====  =====  =====

With these capacitances and the via resistance raised 2.7 times, the same
estimate reads -106.5 ps on 502 endpoints, and the gap at the failing
endpoints falls to 50 ps on average. The analysis scripts ran in a
scratch folder and are not kept in the repository.

4 Wire Model Scaled to the Extraction (K14)
===========================================

K14 applied those ratios to the top's wire model, kept the placement's
timing-driven buffering virtual (the kept buffers of K10 and K12 stood 70
to 120 um from their loads and drove the worst slews), and raised the
routed repair's setup margin to 50 ps. Repair on the placed design then
added 1,720 more buffers than K13 (9,257 against 7,537, utilization 47.1%
against 44.8%) and met setup on the scaled placement estimate (+3.3 ps).
The global route took 46 minutes to converge, and its scaled estimate read
-229.0 ps on 1,889 endpoints before repair, with 789 slew misses. In the
first repair round the slew repair buffered 590 nets, after which setup
read -1,487 ps at ``u_lane_0/prv[21]`` (a previous-lane input across the
die) on 2,758 endpoints. Setup repair ended at -1,474.7 ps on 1,999
endpoints, and after the round's incremental route the estimate read
-2,115.6 ps. The run was stopped there, and its settings are kept out of
the flow. The previous-lane wrap that breaks in this run, and the
buffering behind it, are the next things to read.
