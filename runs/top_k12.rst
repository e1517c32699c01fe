.. ------------------------------------------------------------------
.. top_k12.rst
.. Full make signoff from a clean clone
.. ------------------------------------------------------------------

========================================
Run K12: ``make signoff`` of Both Levels
========================================

K12 is ``make signoff`` on a clean clone of commit 0358520, with an empty
HOME and only the machine's tools, at eight threads. It built the lane to
GDS, ran the lane's own checks and its sign-off (run L7), then built the
top from synthesis to GDS, ran the top's own checks and its sign-off, all
in one make. The clone was first started on commit a936af8 and stopped in
the lane's clock tree after three minutes. It was then moved to 0358520,
whose only change is the top's scan stage, and ``make signoff`` went on
from the lane stages already made, whose inputs are the same in both
commits. The whole make took 3 hours 41 minutes.

The following table gives the stages and their results.

=============================  =======  ====================================================
Stage                          Minutes  Result
=============================  =======  ====================================================
lane to GDS                    24       0 markers after the detailed route
lane checks and sign-off       7        SIGNOFF PASS lane, 27 passed, record 22 of 22
top synthesis to shift hold    14       49,507 cells synthesized, target 526.6 ps at SS
top global route               32       0 overflow, 1,116,746 um, -168.6 ps routed estimate
top detailed route             89       59,139 markers after the first pass, 0 at the end
top finish and GDS             3        16,171 um2 of cells and macros without fill
top views and own checks       30       see sections 1 and 2
top sign-off                   25       SIGNOFF FAIL, 27 passed, see section 3
=============================  =======  ====================================================

The top's detailed route peaked at 37.2 GB. The lane's own floorplan check
on its final database fails on the utilization after repair (59.5% against
58%), which is listed, and every other check of the lane passes.

.. image:: pictures/top_final.png

1 Clock Tree
============

The clock report on the final database meets both clock limits. The
following table compares it with run K10's, in ps from the ``clk_smp`` pin
at SS.

==============================  ==============  ==============
Figure                          K10             K12
==============================  ==============  ==============
lane sinks, ``clk_dp``          559.1 to 582.8  556.0 to 577.0
lane sinks, ``clk_acc``         555.8 to 581.4  552.8 to 575.5
macros                          553.9 to 587.3  551.8 to 580.8
top registers                   548.8 to 587.7  543.2 to 584.2
skew across a lane and macros   12.4 to 18.3    12.4 to 17.7
==============================  ==============  ==============

2 Timing
========

The flat timing across the hierarchy gives the figures below, in ps.

=====  ======  =========  =========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS
=====  ======  =========  =========  ========
func   SS      -169.5     -53,477    +24.3
func   FF      +115.5     0          -7.0
shift  SS      +214.6     0          +24.3
shift  FF      +467.1     0          -7.0
=====  ======  =========  =========  ========

The sign-off finds 1,021 setup misses at SS in func. They fall in the same
groups as run K10's, as the following count by start and end register
shows.

==========================================================  =========
Endpoints, from start register                              Endpoints
==========================================================  =========
``u_regs.lane_data_q`` from ``u_regs.access_addr``          207
``u_regs`` result registers from ``rst_top_n``              391
coefficient registers from ``u_regs.access_req``            124
coefficient registers from ``u_regs.access_addr``           46
solver result registers from the solver's sums              89
``ra_rdata`` from ``u_regs.access_lane_q``                  24
==========================================================  =========

The worst path runs from ``u_solver.lane[1]`` through the divider's select
to ``u_solver.u_divider.partial[29]``, with two wires of 33 and 19 fF
behind single small gates. Hold misses by 7.0 ps on 71 endpoints at FF,
between the solver's result registers and the register file.

3 Sign-Off
==========

The following lines are from the sign-off's summary.

::

    OPEN  electrical   4 of 13 items passed
            fail slew/func/SS: 72 pins over; worst place13711/A 0.7909 ns (at most 0.32), place13694/A 0.7221 ns (at most 0.32)
            fail capacitance/shift/SS: 1 pins over; worst g_scan_gate[15].u_gate.u_and/Y 93.8 fF (at most 92.16)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.16946 ns (at least 0), u_solver.lane[1]$_SDFFE_PN0P_/QN to u_solver.u_divider.partial[29]$_DFFE_PP_/D; 1021 of 26520 endpoints miss, by 53.45 ns in all
            fail hold/func/FF: -0.007036 ns (at least 0), res_acount[144]$_DFFE_PP_/QN to u_regs.acount[144]$_SDFFE_PN0P_/D; 71 of 26515 endpoints miss, by 0.136 ns in all
    PASS  drc          3 of 3 items passed
    FAIL  record       22 of 23 items passed
            fail setup_slack_ns: -0.16946, recorded as -0.19845 (within 0.0178)
    SIGNOFF FAIL craterellus (not signed off): 27 passed; failed: record; open: slack, electrical

Every port now meets a buffer first (the port-buffer item passes), since
the scan stage buffers the scan ports after adding their gates. Slew is
over the limit on 72 pins at SS and on about 30 at TT and FF. The worst
pins are inputs of buffers that timing-driven placement added and kept:
``place13712`` at x = 306.9 um drives ``place13711`` at x = 189.8 um
through 117 um of wire, on the exchange capture bank's nets. The lane 7
scan gate ``g_scan_gate[15]`` drives the 450 um net from the west edge to
lane 7's ``scan_in[1]`` with 93.8 fF against 92.16 fF in shift mode.
DRC, LVS, the router's checker, IR drop (0.73% on VDD, 0.80% on VSS at
209.6 mW), every clock check, equivalence, the RTL check, gate-level
simulation, mutants, planted faults and levels pass. The record check
failed on the setup slack against run K10's. A run with ``--record`` on
the same build, to write K12's figures to runs/signoff.csv, was stopped
when it and run K13's detailed route together came within 2 GB of the
machine's memory, so runs/signoff.csv still holds K10's figures.
