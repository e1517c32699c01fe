.. ------------------------------------------------------------------
.. design_review.rst
.. Failing cases found in the plan and their fixes
.. ------------------------------------------------------------------

==============================
Craterellus-TIC Design Review
==============================

The plan was checked by working concrete cases through it, and every case that
held is listed in the following table with its severity, its fix and the
testbench run (test=NAME) or flow run that covers it. No requirement was eased
by any fix.

+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID    | Failing case                                 | Severity | Fix                                      | Covered by             |
+=======+==============================================+==========+==========================================+========================+
| DR-1  | Bin 0x40 and then bin 0x41, the other half   | serious  | Whole 64-bit words are forwarded by word | test=forwarding,       |
|       | of the same word, are hit three cycles       |          | address from every stage up to the       | test=workload          |
|       | apart. The second read meets the first write |          | completed write, at distances 1 to 3.    |                        |
|       | at one edge, the macro returns X, and X is   |          |                                          |                        |
|       | written into bin 0x41.                       |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-2  | Offsets start at 8, 0, 0, 0, 0, 0, 0, 0 LSB. | serious  | The eight steps of each quantity sum to  | test=zero_sum          |
|       | Every solve steps lane 0 down and the other  |          | zero.                                    |                        |
|       | seven up until all meet at 4 LSB, so         |          |                                          |                        |
|       | calibration raises the output DC from 1 to 4 |          |                                          |                        |
|       | LSB. At convergence the common mu drifts to  |          |                                          |                        |
|       | the end of its range.                        |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-3  | Lane 0 slot 0 at offset -1 needs lane 7 slot | minor    | Wraps run both ways, the window spans    | test=model_ramp,       |
|       | 1 of the previous cycle, which the plan did  |          | cycles t-1 to t+1, and the identical     | test=model_tone        |
|       | not keep, so it took sample 16t+15 in place  |          | lane selects by its tied lane_id.        |                        |
|       | of 16t-1.                                    |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-4  | With the gate enable registers reset to 0,   | serious  | The enable registers reset to 1, and     | test=resets            |
|       | every gate stays shut through reset, so      |          | every gate stays open through reset and  |                        |
|       | gated registers keep their power-up values   |          | the clear pass.                          |                        |
|       | and the first gated edge can write a random  |          |                                          |                        |
|       | word.                                        |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-5  | The clear of a lane's last swept words lands | serious  | Each gate stays open until its last      | test=gates_clear       |
|       | after its gate has closed, so bins 254 and   |          | clear is written, a clear pass follows   |                        |
|       | 255 keep the old counts and grow every       |          | every rst_n, a window cut by reset is    |                        |
|       | window. Memories also start at X, and scan   |          | discarded, and macro enables are held    |                        |
|       | shift with the gates forced on writes random |          | low while scan_en is high.               |                        |
|       | words.                                       |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-6  | A write in the first hclk cycle after        | serious  | hresetn is the synchronous reset of the  | test=ahb_reset         |
|       | hresetn rises is lost, because a             |          | hclk domain, timed as an input. Only its |                        |
|       | resynchronized reset still holds the slave.  |          | copy into the sample domain is           |                        |
|       |                                              |          | synchronized.                            |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-7  | A tone at fs/8 gives six lanes no crossings. | serious  | A lane below XMIN (nonzero by default)   | test=crossing_min      |
|       | The divider returns all ones and mu steps to |          | keeps its mu and leaves the ensemble,    |                        |
|       | the end of its range in every window.        |          | and shows it in LANE_STATUS. No delay    |                        |
|       |                                              |          | step is made with fewer than two         |                        |
|       |                                              |          | qualified lanes.                         |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-8  | 24,000 cells at 0.14 um2 in a 44 x 124 um    | serious  | Lanes of about 48.5 x 119.5 um, with the | utilization script on  |
|       | lane give 61.6% utilization, 62.4% with tap  |          | outline derived again from both targets  | the placed lane        |
|       | cells, above the 58% target.                 |          | after the first synthesis.               |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-9  | A 38 um band leaves 0.4 um beside a 33.6 um  | serious  | A 47 um band on a die of about 424 x 170 | floorplan check in CI, |
|       | macro with 2 um halos, about 144 um2 of rows |          | um, 1 um macro halos, 3 um pin channels, | top sign-off run       |
|       | per column, and the buses across the middle  |          | the solver spread over lanes 2 to 5, and |                        |
|       | fill 80% of M6.                              |          | top utilization counted over its         |                        |
|       |                                              |          | placeable area.                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-10 | Top registers clocked near 275 ps against    | serious  | Every sample-domain sink at the top is   | per-lane clock report  |
|       | lanes near 430 ps miss hold by about 106 ps  |          | balanced to the lanes' measured          | on the routed top, top |
|       | on the 1,152 exchange nets into the lanes,   |          | insertion.                               | sign-off run           |
|       | and by about 160 ps on the coefficients,     |          |                                          |                        |
|       | which would need 4,000 to 5,500 hold         |          |                                          |                        |
|       | buffers.                                     |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-11 | clk_dp reaches 146 um into the lane and      | serious  | The lane builds clk_dp first and clk_acc | per-lane clock report  |
|       | clk_acc only 40 um. Trees built apart differ |          | behind a placed delay, matched within    | on the routed top      |
|       | by 60 to 87 ps, so a lane and its macros     |          | about 10 ps, and both are reported per   |                        |
|       | span 100 to 140 ps against the 100 ps limit. |          | lane.                                    |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| DR-12 | The trunk is about 510 um, not 375 um. A 2.2 | minor    | Insertion budget based on 510 um, a 3.2  | floorplan check in CI, |
|       | um port strip with a 2 um halo has no row    |          | um strip with a 1 um halo, 4 um blocked  | per-lane clock report  |
|       | for the port buffers. Channels came to 6.6   |          | channels, and power runs on a macro      | on the routed top, top |
|       | um without a blockage. The kit's macro       |          | Liberty copy without power tables.       | sign-off run           |
|       | Liberty adds about 6 mW per macro.           |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R2-1  | The ddc_data bank on the common target of    | none     | No change. The port budgets count from   | top sign-off run,      |
|       | about 460 ps launches at 483 ps with the     | (case    | the mean clock arrival at the port       | timing after the clock |
|       | derate, and with the 400 ps output delay and | does not | registers, the convention the sign-off   | tree (not yet run)     |
|       | 27 ps uncertainty needs 910 ps of the 888.9  | hold)    | checks, so the insertion cancels and     |                        |
|       | ps period. All 192 outputs fail once the     |          | 461.9 ps remain for the output path. An  |                        |
|       | tree is built.                               |          | early branch would fail the port skew    |                        |
|       |                                              |          | check. ddc_data and prv stay separate    |                        |
|       |                                              |          | registers.                               |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R2-2  | With control held on hclk, hresetn alone in  | serious  | The settings live in the sample domain,  | test=ahb_reset,        |
|       | mid-sweep stops the window while lanes 4 to  |          | so hresetn alone leaves the window to    | test=gates_clear       |
|       | 7 still hold their counts. The next window   |          | run and complete. A window ends only by  |                        |
|       | doubles them, and the gains of matched lanes |          | its full sweep or by rst_n, and a clear  |                        |
|       | step apart.                                  |          | pass follows rst_n.                      |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R2-3  | With settings held on hclk, rst_n alone      | serious  | Every register except ID lives in the    | test=resets            |
|       | returns the sample domain to its defaults    |          | sample domain, so rst_n alone returns    |                        |
|       | while the registers still read back the      |          | every readable setting to its reset      |                        |
|       | written K, steps and overrides.              |          | value.                                   |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R2-4  | K is changed from 20 to 10 in mid-window.    | serious  | K, the steps and XMIN are latched at     | test=registers         |
|       | The window either runs until its counter     |          | window start. An override with HOLD set  |                        |
|       | wraps or ends early with means scaled for    |          | is a hold that wins over apply until it  |                        |
|       | the wrong count, and an override written     |          | is released.                             |                        |
|       | after the solver has read the old value may  |          |                                          |                        |
|       | be lost at apply.                            |          |                                          |                        |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------+

Review of the changed plan
==========================

The plan was reviewed again after the first synthesis and placement had
changed the floorplan, the port budget convention, the register file and
the sequencer. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The converter launches ``adc_data`` from the edge at its divider pin.
       If it cannot be balanced to the block's insertion (about 460 ps at
       SS), the stage-1 registers sample 0 to 355 ps after a launch from the
       same edge, which fails hold by about 443 ps on all 192 bits and falls
       inside the switching window at FF.
     - serious
     - Closed by decision. The port budgets count from the mean clock
       arrival at the port registers, as the sign-off limits do. The
       integration notes give the chip that mean arrival and its spread at
       the port registers at each corner, for the converter's launch and
       the down-converter's capture, and the block's hand-off Liberty
       carries them. A next-edge capture referred to the converter's pin,
       with about 440 to 940 ps of padding per bit (2,000 to 3,000 cells),
       is therefore not needed.
     - top sign-off run (port-register skew)
   * - R3-2
     - The lanes leave reset three cycles after the sequencer, so clear
       commands for words 0 to 2 could reach engines still held in reset.
     - serious
     - Already handled: the sequencer waits eight cycles before the clear
       pass. The specification now says so.
     - test=gates_clear
   * - R3-3
     - The trunk to lane 7's tap is about 590 um on the measured die, not
       510 um.
     - minor
     - Budget corrected to 250 ps for the trunk and 490 ps in all.
     - per-lane clock report on the routed top
   * - R3-4
     - Lane origins at a pitch of 56.596 um fall off the site and track
       grids by a few nm per lane, so the single abstract's north pins land
       on eight track phases.
     - minor
     - Fixed with the floorplan of section 8 of the specification: lane
       origins and pitch on the 0.432 um grid, strip of 4.32 um.
     - top floorplan, run K3
   * - R3-5
     - The insertion table still carried the early ``ddc_data`` branch, and
       the overview the old cell counts.
     - minor
     - Corrected in the specification.
     - none needed
   * - R3-6
     - A write that lands in the first of the two apply cycles was described
       as dropping the step only in the specification's own cycle.
     - minor
     - The register file drops the step for a write in either cycle, as the
       interface says. The specification's text is corrected.
     - test=registers
   * - R3-7
     - CTRL.EN set during the 32-cycle settle could not start a window
       within 16 cycles, and the phase shown during the settle was not
       stated.
     - minor
     - The interface now states that PHASE shows apply through the settle
       and that the 16 cycles count from its end.
     - test=registers
   * - R3-8
     - An access waiting when ``rst_n`` falls had no stated outcome.
     - minor
     - Stated as ERROR with no effect. The slave ends a waiting access when
       ``smp_ready`` falls, and the minimum reset length lets ``req`` fall
       before the bridge leaves reset.
     - test=resets
   * - R3-9
     - Offset, gain and mu are used in different stages, so outputs around
       a coefficient change match neither set of values.
     - minor
     - The interface now allows 20 cycles of mixed outputs after a change
       reaches a lane and defines every other output exactly.
     - test=registers, test=model_ramp

Review of the macros along the north edge
=========================================

Global routing of the first floorplan overflowed (run K1), so the macros
moved to the north edge of the die and every top cell to a slab of rows
between the lanes and the macros (run K3). The changed floorplan was reviewed
against the requirements and the specification, and the findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - With the macros in R0 and MY, their clock pins stand 31.8 um up the
       pin edge, 33 um above the slab. One driver for two macros feeds
       100 fF through 46 um of wire, about 87 ps at the flow's clock wire
       estimate, and the macro groups arrived at 659 ps against a target of
       604 ps, which balancing cannot take back.
     - serious
     - The macros are mirrored in y (R180 and MX) and stand on one south
       edge, so the clock, enable and address pins face the slab. Each
       macro has its own driver under its clock pins.
     - clock table of the tree stage, clock report
   * - R4-2
     - A macro branch that is mostly wire keeps its delay at FF while the
       lane's tree, mostly cells, gets faster. The macro clock then arrives
       about 64 ps after the lane's mean at FF, and the lane's -55 ps hold
       budget on the macro inputs no longer covers it.
     - serious
     - Covered by the fix of R4-1, which leaves about 5 um of wire on each
       macro branch.
     - top sign-off, hold at FF
   * - R4-3
     - The lane pins' clock arrives at 444 to 460 ps on placement
       parasitics, against 330 ps budgeted to that point, and sinks reach
       596 to 628 ps, over the 600 ps limit.
     - serious
     - Open. The trunk was double width on M6 and M7, whose resistance is
       about a third of the M5 figure that the placement estimate uses, so
       the routed figure decides. Run K7 measured 622 to 703 ps extracted:
       the wide trunk dropped to M4 under the grid's M6 pads at a dozen
       places on each net, and its width is not one that M6 and M7 allow.
       The trunk takes the plain rule since then (reviewed in R6). Run K8
       routed it on M6 and M7 and measured lanes at 561 to 601 ps and top
       registers at 554 to 604 ps.
     - clock report on the routed top
   * - R4-4
     - The outline is 456.5 x 204.7 um, 2.23:1 against the requirement's
       rectangle of about 2.5:1. The band is set by its wiring, and a band
       short enough for 2.5:1 leaves a 15 um slab.
     - serious
     - Open, listed in the sign-off's pending list. Wider channels (10 um)
       would reach 2.5:1 at the cost of 49 um of trunk, and a lane of a
       different aspect needs the lane hardened again.
     - none
   * - R4-5
     - The macro buses run 39 to 71 um from the lane's edge to the macro
       pins, not about 35 um.
     - minor
     - Corrected in the specification. Read data stays within the 60 ps
       that its budget leaves for the top's wire.
     - top sign-off, flat timing
   * - R4-6
     - In half of the pair channels both M7 straps fall inside the channel,
       and the M4 to M7 via stacks over the macros block M5 and M6 tracks,
       so the power comment that M5 and M6 stay free over the macros is
       wrong.
     - minor
     - Comment and specification corrected. Global routing is judged on
       the routed top, with the straps in place.
     - global-route overflow of the top
   * - R4-7
     - The slab height was derived from 44 tracks per um, which does not
       follow from the ASAP7 pitches.
     - minor
     - The slab is now taken from the global-route trials of run K3, in
       which a 31.5 um slab did not converge and a 36.7 um slab did.
     - run K3

Review of the test-mode clocking and the packed register arrays
===============================================================

After run K4 the bus clock mux took the sample root on its test leg, the
lanes' scan gates moved into the RTL, and the register arrays of the top were
packed. The change was reviewed against the specification, the constraints
and the routed database of run K5, with a static timing run of the K5 netlist
rewired as the change wires it. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - Taken straight from the east H-tree branch, the test leg clocks the
       ``hclk`` registers at about 587 ps in shift, against 664 to 760 ps at
       the sample registers that capture from them. ``req`` to
       ``u_bridge.u_req_sync.stage1`` misses hold by 37 ps at SS, and 44
       endpoints fail at every corner.
     - serious
     - The tree script balances the ``hclk`` registers in shift terms, with
       delay buffers on the test leg up to the sample target. A flow stage
       repairs hold with the shift constraints before global routing.
     - top sign-off, shift hold
   * - R5-2
     - ``test_mode`` reaches the bus mux at the east end on one held,
       unbuffered net: 1.5 ns of slew at ``u_mux_ahb.u_inv/A`` against
       0.32 ns in run K5.
     - serious
     - The tree script gives the mux's select pins a chain of repeaters
       along the slab.
     - top sign-off, electrical
   * - R5-3
     - The comment on the disabled test leg in the functional constraints
       said that the timer cannot derive the closed leg from the mux's
       function, which a standalone timing run disproves.
     - minor
     - Comment corrected. The arc stays disabled by name, because the flow's
       placement stage clocked the ``hclk`` registers with ``clk_smp`` as
       well.
     - constraints report of the placement stage
   * - R5-4
     - The record of run K4 had the two shift-mode arrivals the wrong way
       round (the bus registers were late, not early).
     - minor
     - Record corrected.
     - none
   * - R5-5
     - No fault found in the packed arrays. The packed modules were proved
       equivalent to the frozen ones, and removing one of the added
       ``$signed`` casts leaves points unproved.
     - --
     - --
     - Yosys equivalence run on the three modules

Review of the plain trunk rule and the direct tap drive
=======================================================

After run K7 the trunk and H-tree took the plain routing rule in place of
the plan's double width and spacing, and after run K8 each last H-tree node
came to drive the cells of its two taps without a buffer at each tap. The
change was reviewed against the requirements and the specification, with
static timing on the final database of run K8 at SS and FF, and with the
tap buffers taken out of a copy of its parasitics. The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - The minimum-width trunk is not shielded, and 56 to 63% of each
       trunk net's capacitance above the west climb is coupling
       (``clock_h1_0_net`` 18.1 of 30.7 fF, 142 fF over the eleven trunk
       nets), mostly to exchange and corrected-sample bits that switch
       every cycle. Timing counts the coupling once, with no crosstalk
       analysis. Without the tap buffers the latest sink at SS is at
       595.6 ps. Scaling only the trunk's coupling by 0, 1 and 2 moves the
       latest top register to 523.8, 595.6 and 703.2 ps, so 4% more
       effective coupling breaks the 600 ps limit.
     - serious
     - Open. A rule of 32 nm width and 64 nm spacing on the trunk nets is
       legal and fits wherever the plain wire fits, since the pad rows
       need 72 nm in any case. A VSS shield between the strap columns is
       the alternative. The clock report needs a crosstalk allowance.
       With that rule on the trunk nets (run K13b) the top's global
       route ended with 20 overflows after 50 rounds and 16% more wire,
       so the rule was not kept.
     - clock report with the trunk's coupling doubled; a routed run with
       the rule
   * - R6-2
     - Taking out the tap buffers moves the lane pins 11 to 15 ps earlier
       but the latest top register only 7.9 ps, and the top's spread
       grows from 49.7 to 54.1 ps, because the tap cells now see 34 to
       57 ps of slew at the far end of the H2 net instead of about 11 ps.
       Taps 2 and 3, behind ``clock_h2_1_net`` (2.06 kOhm), gain least.
       The gap between the ``clk_dp`` and ``clk_acc`` pins grows by 1.2 to
       3.4 ps, so DR-11 still holds.
     - minor
     - Comment in the tree script corrected. The balance step works on
       placement parasitics and cannot see this slew. Balancing on routed
       delays is open.
     - clock report of run K10
   * - R6-3
     - The merged pad rows are 54 nm tall, above the 33 nm step of the M6
       spacing table, so any wire needs 72 nm from them. That leaves a
       40 nm window for the centre of a 32 nm wire, and with M6 tracks at
       16 + 64n nm and rails 270 nm apart, no track passes a strap column
       in 12 of every 32 row gaps. The statement that a minimum-width wire
       passes in every row was wrong.
     - minor
     - Specification and tree script corrected. The routed trunk of K8
       stayed on M6 and M7, so timing is not affected.
     - DRC of the routed top
   * - R6-4
     - Texts left behind by the change: the global-route script said that
       the trunk rule doubles width and spacing, the tree script explained
       why the port net kept the plain rule, and the arrivals in run K8's
       record include the SDC's 5% late derate without saying so (the
       lane ``clk_dp`` pins are at 424 to 447 ps from the ``clk_smp`` pin
       without it).
     - minor
     - Texts corrected.
     - none
   * - R6-5
     - No fault found in the load and slew at the last H-tree nodes (12 to
       22 fF, 34 to 57 ps), the gate enables' setup (at least 330 ps of
       slack at SS), hold between lanes and top at FF (+29.0 ps out of
       the lanes), scan shift, or the layers of the H2 nets. The kit
       carries no current-density data, so electromigration on the trunk
       cannot be judged.
     - --
     - --
     - static timing on run K8's database

Review of the outline at the utilization targets
================================================

The outline was re-derived from the utilization targets and the die-area
limit (specification, section 8.1): a die of 473.9 x 190.1 um at 2.49:1,
lanes of 54.864 x 124.2 um, and a band of 61.6 um with rows between the
macro pairs, a slab of about 24 um under the macros and the long buses on
M6 over them. The sequencer drives each lane's ``hist_addr`` from a copy of
its own, and nets over 120 um get repeaters before routing. The plan was
reviewed against the requirements and the specification alone, and the
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - The track counts of the band ignore the grid's M6 pads. Every rail
       climbs straight to M7, so each M7 strap column holds an M6 pad at
       every rail, and a horizontal M6 wire passes a column in only 20 of
       32 row gaps (R6-3): about 56 M6 tracks in a 24 um slab, not 380.
       The rows between the pairs put such columns across the full macro
       height at every gap, so M6 over the macros also drops to about 82
       tracks. At the middle of the band about 645 tracks remain for 800
       bits, before any local wiring.
     - serious
     - The top's rows take the lanes' grid: M5 straps lift the rails to
       horizontal M6 straps, which meet the M7 straps. No pad stands at
       the rails on M6, and the M6 straps take about 15% of the layer.
       Run K17 routed the plan with the old grid and run K18 with the new
       one.
     - global-route trials K17 and K18
   * - R7-2
     - The latest sink at SS was 595.6 ps in run K8, and the new die
       moves the tap of lane 7 about 16 um further east, so the trunk
       grows by 8 to 14 um and the latest sink lands at about 601 to
       605 ps. The trunk's M6 runs beside the slab's buses, and with its
       coupling counted twice the sink moves to about 700 ps (R6-1).
     - serious
     - Open. The trunk and the H-tree took a rule of 160 nm wires 96 nm
       apart (run K19), but the global route could not keep it over the
       macros, where M6 has seven tracks to a cell and the rule takes
       five, and restarted its rounds once for each net whose rule it
       dropped (runs K19 and K24). The rule was withdrawn. The clock
       report gives the insertion with the trunk's coupling counted twice
       and fails over 600 ps.
     - global-route trials K19 and K24, clock report of the final run
   * - R7-3
     - With the band rounded down to whole row pairs, the top's cells at
       about 8,040 um2 give 52.14% against the 52% target, and rounding
       up gives a die of 90,336 um2, over the 90,300 um2 limit.
     - minor
     - None. The die stays within its limit, so the band rounds down, and
       the utilization target holds within one point, as the floorplan
       check measures on the final database.
     - floorplan check of the final run
   * - R7-4
     - The band is sized from run K15's top of about 8,040 um2, while the
       planned size is 93,200 cells. At that size the band would need
       about 89 um and the outline would be 2.18:1.
     - minor
     - None. The planned size is the sign-off's size limit, twice the
       first synthesis, and not the floorplan's basis. The flow sizes the
       outline from the synthesized netlist of each run. Section 8.1 says
       so.
     - floorplan report of each run
   * - R7-5
     - The lane's origin puts its M6 tracks half a pitch off the top's.
     - minor
     - None. No signal pin of the lane is on M6. The side pins are on M4,
       and the supply pins on M6 are met by the top's M7 straps with
       vias, which need no track phase.
     - floorplan check (pin layers)
   * - R7-6
     - The eight ``hist_addr`` copies share their input and clock, so
       synthesis would merge them into one register again.
     - minor
     - Synthesis keeps them, with the other register copies, and the
       netlist of run K17 holds all 56 flops.
     - synthesis of run K17
   * - R7-7
     - No fault found in the lane and die arithmetic, the lane pin counts
       against the north edge's M3 and M5 tracks, the vertical tracks at
       the macro columns, the macro bus lengths (25 to 59 um) against the
       read data's 60 ps, the 120 um repeater rule, the port budgets, the
       latency, the solve time, or the macro power and the drop shares.
       Static drop with the new grid, the M4 use of the via arrays and
       per-lane skew and hold at FF on the new die could not be judged
       from the documents.
     - --
     - --
     - --

Review of the band's routing changes
====================================

Runs K23 to K25 changed the routing plan of the band: the lane's abstract
gives its M6 as the shapes that the lane holds, so the top may route M6
over the lanes, each half of the sweep read bus is a chain through its
lanes, the trunk and the H-tree route at the plain rule, and the top's
global route keeps 10% of each layer and may end with up to 300 congested
cells over the macros. The changes were reviewed against the requirements
and the documents alone, and the findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R8-1
     - The top's M6 wires over a lane couple into the lane's M5 and M6
       nets, the ``clk_dp`` tree included, while the lane is signed off
       on its own extraction and the top reads it by its Liberty views.
       Nothing limits how much of the lane's M6 the top takes, and more
       than half of a plain M6 net's capacitance was coupling in R6-1.
     - serious
     - Open. The flat timing must read an extraction of the merged
       layout, with the top's wires over the lanes, rather than each
       level's own SPEF; the top's M6 over the lanes may be limited to
       corridors. Neither is in the flow yet.
     - --
   * - R8-2
     - With the lane's M6 open, R7-5's half-pitch offset matters: every
       lane M6 shape blocks one or two top tracks, and each of the 46
       strap edges one or two more, so about 1,500 tracks are free over a
       lane, not 1,600.
     - minor
     - None yet. The lane's M6 grid can move by 32 nm at its next
       hardening, since it has no M6 signal pin.
     - --
   * - R8-3
     - Without a trunk rule the clock report fails by 86.4 ps with the
       trunk's coupling counted twice (K15b), and the reason given for
       withdrawing the rule does not cover a rule of plain width and
       96 nm spacing, which takes three M6 tracks instead of five.
     - serious
     - Open. The trunk and the H-tree are to take the 32 nm, 96 nm rule,
       with the clock report's allowance as the gate. The global route
       drops a net's rule and starts its rounds again whenever they end
       with overflow, even when it may end congested (run K24's trial with
       12 rounds), so any rule needs a route that ends with none. Since
       run K26 the flow draws the trunk's and H-tree's global routes and
       guides itself, straight along their row, so the rule could be
       given to those nets after the global route, for the detailed route
       alone. Run K48 tried that: the 12 nets took the rule of 32 nm
       wires 96 nm apart on M6 and M7 in the detailed route, which
       converged faster than without it (18 markers after 39 iterations
       against 30), and the top's detailed route stage now gives it
       (commit c2533b8, run K49). The clock report with the allowance, on an
       extraction of a route with the rule, is still to come.
     - --
   * - R8-4
     - A limit of 300 congested cells bounds nothing that the detailed
       route can meet: over the macros a cell edge can take one wire more
       than the global route's reserve, and an edge two or more over can
       only detour into full neighbours or over the lanes.
     - minor
     - Open. K25's worst edges are 3 over on M6 and on M4. The detailed
       route must end without markers, and the sign-off's DRC holds the
       result; a limit per edge of at most the reserve would be the
       stricter check.
     - --
   * - R8-5
     - No fault found in the read-bus chain's timing (about 630 ps of
       888.9 ps at SS on the longest lane, four links of about 58.75 um),
       its latency and tag, hold at FF behind the macro access, the read
       data's 60 ps wire budget, scan, power, the lane straps against the
       top's M7, or per-lane skew. The lane's own slacks under the top's
       wires, the congestion per cell of the runs, the cause of the rest
       of the overflow gain from the lanes' M6, crosstalk on the H-tree
       branches and static drop on the new grid could not be judged from
       the documents.
     - --
     - --
     - --

Review of the two-beat read bus
===============================

The sweep read bus was narrowed from 256 to 128 bits a half, with a sweep
word every second cycle carried in two beats (sections 5.1 and 5.2 of the
design specification). The change was reviewed against the requirements
and the documents alone, and the findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 36 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R9-1
     - Crossing word 5 is read at the edge that ends cycle c, its sweep
       clear writes 0 to it at the edge that ends c + 1, and the crossing
       beat is taken in c + 2 from an output that no read refreshed. No
       document stated that the macro's read data holds while ``ren`` is
       low or across a write, and the rule that ``rdata`` is used only in
       the cycle after a read forbade it. If the output followed the
       array, every crossing beat would read 0 and no lane would qualify.
     - serious
     - Section 4.1 states the hold of the project's model and that the
       kit's Liberty has no arc from ``wclk`` to ``rdata``, section 4.4
       allows the two cycles after a read, and the integration notes list
       the hold as an assumption about the macro, since the kit's own
       model, with other ports, sets the output to X at an edge without a
       read.
     - bench run B2 (crossing sums of every window, each crossing word
       cleared between its beats); planted fault
       ``sweep_back_to_back``, which issues a word in every cycle, fails
       the registers run
   * - R9-2
     - The documents gave the sweep as "8 x 256 and the bus latency"
       without the 16-cycle flush, the bus latency in cycles or the gate
       window, which opens lane l + 1's gate 4 cycles before its slot and
       closes lane l's 16 cycles after its own, so two ``clk_acc``
       branches are on for 20 cycles at each change of lane.
     - minor
     - Section 5.1 gives each lane's slot, its gate window from
       S(l) - 4 to S(l) + 271, the cycles from issue to the solver, the
       flush and the 2,064 cycles of the sweep phase, and section 5.2 the
       budget with the flush.
     - bench run B2 (STATUS.PHASE, SOLVE_CYCLES 2,302)
   * - R9-3
     - No fault found in the word's path from the sequencer to the macro
       and the two beats, reads against the clears of neighbouring words,
       the crossing memories' words 64 to 127, the lane boundaries, the
       drain, the flush, the solve-time budget (at most 3,573 of 4,096
       cycles) or the band's wire count (about 322 against 470 M6 tracks
       over the macros of lanes 2 to 4). The macro's real behaviour on a
       held read, the chain's timing with a select in each link and the
       routed result could not be judged from the documents. Sweeping
       words 64 to 127 at one per cycle, which need no crossing beat,
       would save 512 cycles; it was not taken, since the budget holds.
     - --
     - --
     - --
