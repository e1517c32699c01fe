.. ------------------------------------------------------------------
.. top_k15.rst
.. make signoff with the threshold-swap repair stage
.. ------------------------------------------------------------------

================================================
Run K15: ``make signoff`` with the Swap Repair
================================================

K15 is ``make signoff`` on a clean clone, at eight threads, of the frozen
RTL with the register file's reset and access copies (commit 80dc6c3).
It is the first full run of that RTL: run K13 had stopped in its
detailed route. The clone moved forward four times while it ran, and each
time ``make`` went on from the stages whose inputs had not changed:

* commit be86e3c built the lane (run L8) and the top to its shift-hold
  stage, and was stopped in the global route's first hold repair, which
  with 25 ps of margin found 9,204 endpoints to repair;
* commit 1378af0 put the margin back to 10 ps and ran the global and
  detailed routes;
* commit d9fc5b4 added the repair stage on the extracted layout (section
  2) and the finish, and stopped at the GDS on a KLayout warning;
* commit 22004cc let that warning pass and ran the views, the project's
  own checks and the sign-off (``make signoff-top``).

The following table gives the stages and their results.

=============================  =======  ====================================================
Stage                          Minutes  Result
=============================  =======  ====================================================
lane to GDS                    19       0 markers after the detailed route
lane checks and sign-off       8        SIGNOFF PASS lane, 27 passed (run L8)
top synthesis to shift hold    12       lane chain inputs with 56 repeaters, 21 port buffers
top global route               about 40 0 overflow, 1,148,952 um; -21.8 ps before repair, -173.0 ps after round 1, -10.6 ps on 9 endpoints after round 2
top detailed route             102      0 markers at the end, peak 35.3 GB
top swap repair                3        -125.4 ps on 692 endpoints extracted, -35.9 ps on 22 after 1,840 swaps
top finish and GDS             12       with the stop at the GDS warning
top views and own checks       24       see section 3
top sign-off                   31       SIGNOFF FAIL, 22 passed, see section 4
=============================  =======  ====================================================

The lane's own floorplan check on its final database fails on the
utilization after repair (59.5% against 58%), which is listed, and every
other check of the lane passes. The global route's minutes count from its
restart on commit 1378af0.

.. image:: pictures/top_final.png

1 Routed Estimate and Extraction
================================

The global route read -10.6 ps after its second repair round, its best
figure so far; run K13, on the same RTL, read -115.0 ps there. The
extraction of the routed layout read -125.4 ps on 692 endpoints, about
115 ps below the estimate, as in run K10's comparison. The misses at the
extraction fall in the register file's result registers (``u_regs.xsum``
80, ``xcount`` 70, ``msum`` 65, ``asum`` 58, ``acount`` 38), the solver's
result copies (``res_msum`` 48), the coefficient registers
(``lane_offset`` 44, ``lane_mu`` 30, ``lane_gain`` 27) and the lane data
read (``u_regs.lane_data_q`` 42).

Two nets show how far the detailed route can stand from its guide.
``net13627`` carries ``hist_addr[6]`` from a BUFx5 at x = 343 um along
the lanes' north edge to the pins of lanes 5 to 0, 290 um in all. The
detailed route climbs and falls between M2 and M7 every few microns and
runs up to y = 162 um, 30 um above the pins; the extraction gives the net
112 fF and lane 0's pin 1.7 ns of slew. The reset tree behind
``rst_regs_n`` passes five buffers that placement added and kept, with up
to 130 ps of wire each.

2 Repair by Threshold Swap
==========================

The new repair stage (``flow/eco_top.tcl``) extracts the routed layout,
takes the worst path to each endpoint below 10 ps of slack, and swaps each
LVT cell of its data part, the launching register included, to its SLVT
twin, whose outline and pin shapes are the same, so that no wire changes.
A pass repeats until the worst path gains less than 0.5 ps. The following
table gives its trials and its result in K15.

==========================  ============  ===========  =======  ==========
Layout                      Before (ps)   After (ps)   Swaps    SLVT share
==========================  ============  ===========  =======  ==========
run K12 (scratch, K12e)     -169.5        -46.8        3,024    2.4%
run K15                     -125.4        -35.9        1,840    1.7%
==========================  ============  ===========  =======  ==========

The paths left are SLVT already. ``repair_timing`` with the swap alone
stopped on signal 11 on K12's layout, so the stage makes the swap itself.
Hold stays as it was; the same swap the other way, to RVT twins, took the
lane's routed layout from +26.5 to -242.0 ps of setup after three swaps,
so it is not used. Hold at FF reads -9.1 ps on 43 endpoints after the
swap, against 28 before it.

K15's stage saved the database of the session that had run the
extraction. Extraction drops the router's patches, so the sign-off found
the layout without them (section 4). Commit eef11ae writes the swaps into
a fresh copy of the routed database instead, and run K15b takes K15's
routed database through the fixed stage.

3 Clock Tree and Flat Timing
============================

The clock report on the final database meets both clock limits, in ps
from the ``clk_smp`` pin at SS.

==============================  ==============  ==============
Figure                          K12             K15
==============================  ==============  ==============
lane sinks, ``clk_dp``          556.0 to 577.0  548.4 to 567.2
lane sinks, ``clk_acc``         552.8 to 575.5  544.8 to 566.4
macros                          551.8 to 580.8  539.6 to 579.0
top registers                   543.2 to 584.2  538.4 to 584.9
skew across a lane and macros   12.4 to 17.7    12.4 to 25.5
==============================  ==============  ==============

The flat timing across the hierarchy gives the figures below, in ps. The
three worst setup paths run from ``hist_addr[6]`` into the histogram
address registers of lanes 0 to 2: the 1.7 ns slew at the lane pin runs
on into the lane, where the lane's timing view at the top sees only the
pin.

=====  ======  =========  =========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS
=====  ======  =========  =========  ========
func   SS      -216.6     -892       +16.0
func   FF      -18.3      -23        -9.1
shift  SS      +229.3     0          +16.0
shift  FF      +478.5     0          -9.1
=====  ======  =========  =========  ========

Every one of the 18 scan chains shifts on the final netlist.

4 Sign-Off
==========

The following lines are from the sign-off's summary (runs/reports/top_k15.txt).

::

    SIGNOFF FAIL craterellus (not signed off): 22 passed; failed: size, crossings, routing, drc, lvs; open: slack, electrical, record

* slack: setup -35.9 ps at SS in func on 22 endpoints
  (``hist_addr[6]`` to lane 0, and ``u_regs.xsum`` behind
  ``rst_regs_n``), hold -9.1 ps at FF on 43 endpoints (``res_xcount`` to
  ``u_regs.xcount``).
* electrical: slew over the limit on 255 pins at SS, 144 at TT and 142 at
  FF. The shift-mode capacitance of the lane 7 scan gate passes, since
  its net now has repeaters.
* size: 45,257 logic cells against at most 45,000, 1.5 times the planned
  30,000. K12 had 44,727; the reset and access copies of commit 80dc6c3
  added 530.
* crossings: the register file's ready flag ``smp_ready``, which synthesis
  had merged with ``rst_fanout_n`` until the register file took its own
  reset copy, crosses into the bus side's ready synchronizer without an
  entry. The entry now names ``smp_ready``, and ``signoff run --only
  crossings`` on K15's netlist passes with it.
* routing, DRC and LVS: 49,567 router markers and 40,922 deck markers
  (V1.M2.EN.2, corner spacing on M2 and M3) where the router's patches had
  gone, and 6 M2 wires of the database missing from the GDS, all on the
  layout that the swap stage saved after its extraction (section 2).
* record: the figures differ from run K10's in runs/signoff.csv.

IR drop (0.80%), power (210.0 mW), the clock checks, equivalence, the RTL
check, gate-level simulation, coverage, mutants, planted faults and levels
pass.

5 Run K15b
==========

K15b copied K15's clone with its build folder, moved it to commit
eef11ae, and ran the steps of ``make signoff-top`` from the routed
database on: the fixed swap stage (1,793 swaps, -125.4 to -35.6 ps), the
finish, the GDS, the views, the project's own checks, and the sign-off,
run with ``--record`` so that it wrote runs/signoff.csv. The sign-off's
summary line:

::

    SIGNOFF FAIL craterellus (not signed off): 26 passed; failed: size, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt

DRC (0 markers in the judged rules), LVS, the router's check (0 markers,
0 opens, 0 shorts) and crossings pass now. Setup reads -35.6 ps on 25
endpoints, hold -9.1 ps on 43, slew is as in K15, and flat timing reads
-216.3 ps at SS. Size failed, since the clone's pending list predates the
size row, and record failed only on its pending row, which nothing fails
under any more; both rows are now as the sign-off asks. IR drop is 0.73%
on VDD and 0.80% on VSS, power 210.0 mW.

6 Global Route Trials
=====================

Two trials ran on run K13's placement in a scratch copy, at four threads.

A first trial wrote the global route's guides before and after the first
repair round. Repair read +6.3 ps in the incremental route; once that
route ended, the estimate read -131.8 ps. The worst path then ran through
``net10026``, a net that repair had not touched: before the round it ran
147 um on M6, after it 119 um on M2 and 111 um on M3, up to the die's
north edge. The incremental route's congestion passes had routed it again
without regard to resistance.

A second trial (run K16) routed every net again from scratch after each
round, with the resistance-aware and critical-net options of the first
route. It read -55.8 ps after round 1 and -45.1 ps after round 2, where
the flow read -131.8 and -115.0 ps on the same placement. With the
incremental route, the flow read -10.6 ps on K15's placement and
-168.6 ps on K12's, so its result swings with the placement; the full
reroute has run on one placement only and is not in the flow.
