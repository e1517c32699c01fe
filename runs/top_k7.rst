.. ------------------------------------------------------------------
.. top_k7.rst
.. Routed top with the corrected grid vias
.. ------------------------------------------------------------------

====================================
Run K7: Routed Top, Corrected Grid
====================================

K7 rebuilt the top with ``make gds-top`` on the scripts of commit 183948d,
at eight threads, from the power grid on: the synthesized netlist and the
floorplan were those of the same scripts' earlier stages, which make kept
because their inputs had not changed. It carries every fix of run K6 and
the grid whose V6 cuts stand 80 nm apart as single cuts (commit 4178bad).
The sign-off ran on its final database with
``signoff run signoff/craterellus.toml -j 6 --record``.

=======================  =======  =================================================
Stage                    Minutes  Result
=======================  =======  =================================================
grid to shift hold       10       as run K6
global route             46       0 overflow after 30 rounds, 1,126,132 um
detailed route           98       59,726 markers on the first pass, 1 after 64 rounds
finish and GDS           3        53,269 cells without fill, 8,080 buffers
sign-off                 38       SIGNOFF FAIL, 21 checks passed
=======================  =======  =================================================

The detailed route converged where K6 had stalled. Its first pass had
1,798 shorts on M3 against 10,210 in run K6c, so the grid's stacks no
longer block the M3 tracks. The route peaked at 13.2 GB.

.. image:: pictures/top_final.png

1 Timing
========

The table below gives the slack after each step, in ps. The routed
estimate is the global route's, after its two repair rounds. The extracted
figures are the sign-off's.

=========================  ==============  =============  =========
Figure                     Routed estimate  Extracted     Endpoints
=========================  ==============  =============  =========
setup, func, SS            -52.5           -152.5         784
hold, func, FF             +5.0            -68.7          1,925
hold, shift, FF            --              -68.7          1,942
slew, pins over the limit  14              412            --
=========================  ==============  =============  =========

Both misses are clock skew between the top's register groups. The worst
setup path starts at ``rst_top_n``, whose clock arrives at 711 ps, and ends
at ``u_regs.xsum[186]``, clocked at 586 ps. The worst hold path runs from
``res_acount[40]`` (375 ps at FF) to ``u_regs.acount[40]`` (513 ps). The
register file's bits stand over every lane column, and those over lanes 2
and 3 arrive up to 80 ps after those over lanes 4 to 7.

The spread comes from the H-tree. The extracted arrivals at its nodes at
SS are given in the following table, in ps.

=====================  ======  =====================  ======
West node              ps      East node              ps
=====================  ======  =====================  ======
``clock_h1_half_0``    340     ``clock_h1_half_1``    317
``clock_h1_0``         401     ``clock_h1_1``         370
``clock_h2_0``         455     ``clock_h2_2``         423
``clock_h2_1``         467     ``clock_h2_3``         422
tap 2                  516     tap 4                  462
=====================  ======  =====================  ======

The two halves are drawn alike, but the routed trunk nets leave M6 for
short runs on M4 at about a dozen places each, and the west nets carry
more resistance (``clock_h1_half_0_net`` 3.2 kOhm against 2.6 kOhm on its
east twin, ``clock_h1_0_net`` 4.8 against 3.9). ``clock_trunk_1_net``
carries 3.5 kOhm over 113 um, where the kit's M6 figure gives 1.3 kOhm
for a minimum-width wire of that length. The balance step of the tree stage measures group
means on placement parasitics, which see none of this, so the groups that
it matched within 10 ps are 90 ps apart once extracted. The clock report
gives lanes 622 to 697 ps from the ``clk_smp`` pin and top registers 613
to 703 ps, against 600 ps. Skew inside each lane with its macros stays at
12 to 18 ps.

2 Sign-off
==========

The crossings, equivalence and RTL checks now pass, so their pending rows
were removed: the scan port gates in the RTL and the packed register
arrays closed the last two, and the reset entry limited to the
functional mode closed the first. The following lines are from the
sign-off's summary.

::

    FAIL  clocks       10 of 13 items passed, 632 s
            fail port_skew/func/SS/clk_smp: 0.058262 ns (at most 0.044445), ddc_data[63]$_DFF_P_/CLK at 0.6999, mean 0.6416; 24 of 192 port registers over
    OPEN  ir           0 of 2 items passed, 796 s
            fail drop/VDD: 2.4781 % (at most 2), 17.3 mV at u_mem_cm0_0.g_crossing.u_macro (20.278, 183.624)
    OPEN  routing      4 of 5 items passed, 936 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: VDD and clock_h1_1_net at 316.698 142.228 um
    OPEN  drc          3 of 6 items passed, 2292 s
            fail rule/M6.S.2: 65456 of 'Min. horizontal spacing between M6 : 40nm' at (187.23, 155.25) ...
            fail rule/M6.W.3: 44 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...
            fail rule/M7.W.3: 12 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...
    SIGNOFF FAIL craterellus (not signed off): 21 passed; failed: equiv, rtl, crossings, clocks; open: routing, ir, drc, slack, electrical

The V6 spacing markers of run K4 (56,711) are gone. In their place the
single V6 cuts each bring an M6 pad of their own, 54 x 32 nm, below the
layer's minimum area of 0.0022 um2. pdngen adds fill to every pad
(93,094 fill shapes on the supply nets), and the fill stands 10 to 18 nm
from the next pad, against the 40 nm of M6.S.2. The M6.W.3 and M7.W.3 markers lie on the trunk, whose
rule doubles the width, and the deck forbids a width that is an even
multiple of the minimum. The port skew is the same spread of the tree
seen at the ``ddc_data`` registers, which stand over every lane.

3 Repair on the extracted layout
================================

The repair stage after routing was tried on run K4's database in a scratch
copy. Setup repair stops on EST-0104 once the session has made a
placement estimate, and runs without one: sizing and Vt alone
(``-sequence vt_swap,sizeup,swap``) took K4 from -345.5 ps to +0.4 ps on
its extracted parasitics, with 298 cells changed. Buffer removal crashed
(signal 11 in ``UnbufferMove``) and buffering stopped on RSZ-0074 where a
net had no global route. Legalization turned every flipped cell back to
its row's orientation, which flagged 41,219 nets for rerouting; with the
unchanged cells locked, 458 nets remained. The detailed route of those 458
nets then stopped after its first pass on broken connections of 14,719
nets that it had not touched, and the same incremental route on the
unchanged database stopped on DRT-1231 (a pin without an access point).
The stage therefore stays out of the flow, and its script keeps the
sizing, the locking and the pin-shape comparison for a later attempt.

4 Fixes after the run
=====================

Each M6 pad row of a split V6 stack is now covered by one M6 rectangle
(``merge_m6_pads`` in the grid script), which merged 7,620 rows on VDD and
7,888 on VSS. The kit's deck was run on a 70 x 35 um clip of the merged
grid alone, before routing, around the first M6.S.2 marker of K7, and
found no M6.S.2 marker. The clip meant as the control without the merge
was taken from a grid database that a later make had already rebuilt
with the merge, so it shows the same, and no unmerged clip before
routing was checked. K7's own sample window holds the unmerged shapes and
the marker.

The trunk now takes the plain rule. The technology LEF allows M6 and M7
widths of 32, 160, 288, 416 and 544 nm only, so the doubled 64 nm was
never legal. The grid's M6 pads stand at every rail, 270 nm apart, and
leave 216 nm between rows. A 160 nm wire needs 72 nm on each side and
cannot pass, and a 32 nm wire with doubled spacing fits only where a
track happens to fall within a 56 nm window. Only the plain rule finds a
track between the pads in every row, which should keep the trunk and the
H-tree on M6 and M7 and both halves alike. Both fixes start run K8, which
had not finished at the time of this record: its global route took 23
rounds to no overflow and read setup +5.9 ps, hold +8.7 ps and 5 slew
misses after repair, and its detailed route was running. Balancing the
groups on extracted delays has not been tried.

5 Rebuild from a clean checkout
==============================

``make signoff`` was started on a clean clone of commit 183948d with an
empty build folder (run K7r). The lane part rebuilt the lane from
synthesis, ran its own checks and ended in ``SIGNOFF PASS lane`` with
setup +22.1 ps, hold +2.0 ps and 16.9 mW (run L6). Its netlist is the
same, byte for byte, as that of the working build. Its floorplan check
failed on the lane's utilization (59.5% against 58%), which is pending.

The top part rebuilt the top from synthesis. The synthesized netlist and
the reported figures of every stage up to the global route equal those of
the working build, but the global route did not: K7r took 31 rounds and
1,135,715 um where K7 took 30 and 1,126,132 um, and read hold -6.4 ps
before repair where K7 read +4.8 ps. The first routing stage that runs on
eight threads is therefore not repeatable here, although every script
fixes the thread count. After its repair rounds K7r read setup -41.5 ps
and hold +10.0 ps on the routed estimate. Its detailed route started
from 61,367 markers and ended with one after 58 rounds. The installed
sign-off was run on its final database ahead of the one in the make, with
``-j 7``, and gave figures close to K7's, which are given in the
following table. Its pending rows are those of commit 183948d, so it also
failed the three rows that K7 showed to be closed.

============================  ========  ========
Figure                        K7        K7r
============================  ========  ========
setup, func, SS (ps)          -152.5    -145.9
hold, func and shift, FF (ps) -68.7     -61.3
slew, pins over at SS         412       586
port skew at SS (ps)          58.3      58.4
IR drop VDD / VSS (%)         2.48/2.21 2.48/2.21
routing markers               1         1
lanes' insertion (ps)         622-697   563-654
============================  ========  ========

Lanes 2 and 3 are the latest in both runs and the eastern lanes the
earliest, so the spread follows the H-tree's west half in both, and only
its size changed with the route. DRC found the same three rules: 65,024
M6.S.2, 57 M6.W.3 and 22 M7.W.3 markers on the sampled windows. The
sign-off's last check (faults) and the make's own checks after the scan
test were still running when this record was written.

6 Own checks
============

The project's own checks ran on K7's final database with make, each as in
``make signoff``. Flat timing and the last three ran with both final
databases marked as up to date (``make -o``), since the grid and tree
scripts had changed by then. Their results are given in the following table.

====================  ======  ==================================================
Check                 Result  Figure
====================  ======  ==================================================
clock report          FAIL    lanes 622 to 697 ps, top registers up to 703 ps
scan shift, top       pass    18 chains
flat timing           FAIL    func SS setup -152.5 ps, FF hold -68.7 ps in both modes
routed database       pass    SLVT 0.1% of 53,269 cells, wiring within M7
final floorplan       pass    25 of 25, utilization 44.9%, channels 3.89 to 4.00 um
four-state reset      pass    640 cycles, no unknown control output
====================  ======  ==================================================

DRC ran on the sign-off's sample of 194 of 966 windows. The hand-off views
were not written for K7.
