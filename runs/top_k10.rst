.. ------------------------------------------------------------------
.. top_k10.rst
.. Routed top without tap buffers
.. ------------------------------------------------------------------

=====================================
Run K10: Routed Top, No Tap Buffers
=====================================

K10 took run K8's placement through the scripts of commit abce67e in a
scratch copy at eight threads: the scan stage with repeaters on the bus
chain's head, the routed repair with slew and load margins (both from
commit b282181, run K9's scan stage), and the tree without a buffer at
each lane tap. The own checks ran with the same scripts, and the sign-off
with the configuration of that commit, the pending list of the main line
and the lane's own run of the same GDS (``signoff run
signoff/craterellus.toml -j 8 --record``).

=======================  =======  ==================================================
Stage                    Minutes  Result
=======================  =======  ==================================================
tree to shift hold       6        target 526.6 ps at SS, 27 delay buffers
global route             34       0 overflow, 1,117,009 um, -156.5 ps routed estimate
detailed route           97       59,683 markers on the first pass, 0 at the end
finish and GDS           4        16,174 um2 of cells and macros without fill
=======================  =======  ==================================================

The detailed route peaked at 36.1 GB.

1 Clock tree
============

The clock report on the final database meets both clock limits. The
following table compares it with run K8's, in ps from the ``clk_smp`` pin
at SS.

==============================  ==============  ==============
Figure                          K8              K10
==============================  ==============  ==============
lane sinks, ``clk_dp``          563.3 to 595.9  559.1 to 582.8
lane sinks, ``clk_acc``         560.8 to 597.2  555.8 to 581.4
macros                          561.1 to 601.3  553.9 to 587.3
top registers                   553.8 to 603.5  548.8 to 587.7
skew across a lane and macros   12.4 to 18.1    12.4 to 18.3
==============================  ==============  ==============

The latest sink is now 12.3 ps under the limit. The H-tree nodes came out
5 to 10 ps later than in K8 on a different route, so the tap buffer's
removal gained 13 to 16 ps at the latest sinks. The group means of the
top's registers (late, with the SDC's 5% derate) span 591.5 to 623.2 ps,
against 597.5 to 639.1 ps in K8. The margin of 12.3 ps is smaller than
what the trunk's unshielded coupling can take (design review, R6-1).

2 Timing
========

The flat timing gives the figures below, in ps.

=====  ======  =========  =========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS
=====  ======  =========  =========  ========
func   SS      -198.5     -36,042    +27.0
func   FF      +173.2     0          -5.4
shift  SS      +213.1     0          +27.0
shift  FF      +466.4     0          -5.4
=====  ======  =========  =========  ========

The worst setup path runs from ``u_regs.access_addr[2]``, clocked on lane
6's leaf at 597.6 ps, through the register file's read select to
``u_regs.lane_data_q[199]``, clocked on lane 3's leaf at 543.9 ps (one
cycle later). Its data path takes 1,020 ps. Two buffers drive the select
across the band, and one wire alone takes 210 ps into ``_80760_``. The
register file's bits stand over every lane column, so its read mux spans
the die. The reset tree of run K8 no longer leads. Hold misses by 5.4 ps
on 14 endpoints at FF, between the solver's result registers and the
register file.

3 Sign-off
==========

The following lines are from the sign-off's summary.

::

    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 117 pins over; worst _59071_/B 0.5152 ns (at most 0.32), _58008_/B 0.5151 ns (at most 0.32)
            fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_en, scan_in[17], scan_out[0], scan_out[10], scan_out[11] and 15 more
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.19845 ns, u_regs.access_addr[2]$_DFF_P_/QN to u_regs.lane_data_q[199]$_SDFFCE_PN0P_/D; 858 of 26520 endpoints miss, by 36.04 ns in all
            fail hold/func/FF: -0.005439 ns, res_xsum[243]$_DFFE_PP_/QN to u_regs.xsum[243]$_SDFFE_PN0P_/D; 14 of 26515 endpoints miss
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row craterellus:routing: remove the row
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL craterellus (not signed off): 26 passed; failed: routing; open: slack, electrical

The router's checker finds no marker, so the routing row is removed.
DRC, LVS, equivalence, RTL, gate-level simulation, mutants, planted
faults, levels and every clock check pass, with the output port registers
16.6 ps apart at SS against 44.4 ps. The
slew misses fell from 504 to 117 pins and the bus chain's head is no
longer among them. The load miss of K8 is gone. The port-buffer item
failed in run K8 as well (the thirteenth electrical item, which its
summary did not print), and it was not on the pending list: the 18 scan
port gates and ``scan_en`` meet their ports without a buffer, since the
scan stage adds the gates after the placement stage has buffered the
ports, and ``scan_in[17]`` had no load then. The drop is 0.73% on VDD and
0.80% on VSS at 209.6 mW. The sign-off's figures are in runs/signoff.csv.
