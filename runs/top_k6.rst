.. ------------------------------------------------------------------
.. top_k6.rst
.. Top rebuilt with the fixes for run K4's misses
.. ------------------------------------------------------------------

==========================================
Run K6: Top Rebuilt for the Misses of K4
==========================================

K6 rebuilt the top from synthesis with the RTL of commit 7721f4d and the
flow of commit 1d27950, at eight threads, against the signed-off lane. It
reached global routing with timing met on the routed estimate. Detailed
routing did not converge and was stopped after 14 of its 64 rounds, so K6
has no final database and no sign-off. The figures of runs K4 and K5 stay
the top's latest sign-off figures.

1 Changes
=========

Each change answers a miss of run K4, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - K4 miss
   * - lanes' ``scan_in`` gates in the RTL (``crt_scan_gate``)
     - equivalence and RTL check, 16 macro inputs
   * - register arrays packed in three modules
     - RTL check, 245 register names, 616 next states
   * - bus mux test leg from the sample root, balanced in shift terms by the tree script
     - shift hold -316 ps, slew 2.2 ns at the bus mux
   * - ``scan_clk`` pin in the port strip beside the mux
     - slew on the 450 um ``scan_clk`` net
   * - ``test_mode`` repeated along the slab to the bus mux
     - slew 1.5 ns at ``u_mux_ahb`` (review R5-2)
   * - hold repair with the shift constraints (new stage)
     - shift-mode hold at ports and crossings
   * - ``-cut_pitch`` on the grid's M2 to M7 and M4 to M7 stacks
     - 56,711 V6.S.1-2-3 markers, IR drop 2.6% at the northwest macros
   * - ``clk_smp`` port net without the double-width rule
     - 3 Rect_Only markers at the ``clk_smp`` pin
   * - clock nets above the leaves kept on M6 and M7
     - insertion 597 to 672 ps
   * - resistance-aware global route, two repair rounds on routed wires
     - setup -345.5 ps

2 Global route
==============

A first global route with only the clock layers changed (K6a) converged in
28 rounds, and its repair round went from -72.6 ps to +5.8 ps on the
placement estimate of the changed nets, then to -262.5 ps once they were
routed. The worst path there drives a decoded select of the register file
through a BUFx3 into 59.7 fF and 331 ps of wire::

     7   59.7  168.8   66.1  994.3 v place11343/Y (BUFx3_ASAP7_75t_L)
     1    0.9   34.2  331.0 1325.3 v _81076_/Y (AO32x1_ASAP7_75t_L)

On run K4's routed layout the sequencer's ``hist_addr[6]`` net ran 512 um
over M2 to M7 with 17.0 kOhm of extracted resistance. The second route
(K6) therefore weighs layer resistance and gives the worst tenth of the
nets by slack the first pick, and two repair rounds follow it. The figures
are given in the following table, from the routed estimate.

==========================  ===========  ===========  ===========
Figure                      K4           K6a          K6
==========================  ===========  ===========  ===========
rounds to 0 overflow        11           28           43
router minutes              7            22           43
wirelength (um)             1,086,830    1,129,928    1,188,035
setup before repair (ps)    -172.2       -129.7       -28.4
hold before repair (ps)     -7.7         -18.4        +7.9
slew violations             272          456          385
setup after round 1 (ps)    --           -262.5       -119.1
setup after round 2 (ps)    --           --           +4.3
hold after repair (ps)      --           --           +10.0
==========================  ===========  ===========  ===========

With the trunk on M6 and M7 the routed estimate puts the lanes' clock pins
at 345 to 369 ps from the ``clk_smp`` pin and the top's registers at 487
to 520 ps, against a lane pin extracted at 417 ps in run K4. These are
estimates, and the extracted layout was not reached.

The shift-hold stage found 93 endpoints under the shift constraints, the
worst -28.6 ps, and inserted 180 buffers. The tree script balanced the
``hclk`` registers to 536.7 ps in shift terms against a target of 541.3 ps,
with three delay buffers on the mux's test leg.

3 Detailed route
================

Detailed routing started from 64,921 markers, 9,455 of them shorts on M3,
against 47,650 in run K4. It fell to 1,522 after eight rounds and then
stalled, with each round taking about eight minutes::

    [INFO DRT-0199]   Number of violations = 949.
    Viol/Layer          M1     M2     M3     V3     M4     M5     M6
    Metal Spacing        2      0    149      0      1      1      6
    Short                0      3    684      0      1      1      2

The run was stopped there. The markers were not located, because the
router writes them only at its end, so the cause was narrowed down by two
more routes from the same shift-hold database and a look at the grid.

- K6c, clock nets above the leaves back on M4 to M7, the router still
  resistance-aware: global routing converged in 19 rounds (17 minutes) at
  -14.5 ps, -10.0 ps after the two repair rounds, and detailed routing
  started from 65,438 markers with 10,210 shorts on M3. The clock layers
  are therefore not the cause. It was stopped after its first pass.
- K6d, clock nets on M6 and M7 without the resistance-aware route, was
  stopped in global routing to give K6c the cores.
- The grid of K6 and the grid of K4 were built from one netlist and their
  vias counted. K4's stacks from the M2 rails to the M7 straps have V2 and
  V3 arrays with cuts on the 36 nm M3 track pitch (``VIA23_1_15_36_36``)
  and an M3 patch at each stack. With the cut pitch of K6 on the whole
  stack, V2 to V5 came out at 80 nm (``VIA23_1_7_80_80``), off the M3
  tracks, at each of the 12,432 stacks.

Of the differences between K4 and both K6 routes, the grid change is the
one that puts fixed shapes on M3 and its vias across the whole die, so the cut pitch is now given to V6 alone, as single cuts 80 nm
apart (``-split_cuts {M6 0.08}``), and V2 to V5 are built as in K4. That
grid has been built and its vias counted, but not routed.

4 Not checked
=============

The K6 changes were checked on the routed estimate only. The via pitch of
the grid (DRC and IR drop), the pin move of ``clk_smp`` and ``scan_clk``,
the shift-mode balance of the bus tree and the ``test_mode`` repeaters have
not been through an extracted sign-off, and the top's pending rows keep the
figures of runs K4 and K5.
