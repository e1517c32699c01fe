.. ------------------------------------------------------------------
.. integration.rst
.. What the chip needs to place and connect the block
.. ------------------------------------------------------------------

=================================
Craterellus-TIC Integration Notes
=================================

1 Block
=======

Craterellus-TIC is delivered as one hard block, ``craterellus``, with the
eight lane partitions placed inside it. One instance serves one converter. The
outline is a rectangle of 473.9 x 190.1 um (2.49:1), as derived in the
Craterellus-TIC Design Specification, section 8.1. The delivered LEF governs
where it differs from this figure. Signals route on M1 to M7 inside the block,
and its supply grid covers the whole block on M7, M8 and M9. Ports and
registers are defined in the Craterellus-TIC Interface Specification.

2 Clocks
========

2.1 Clock pins
--------------

The block needs the clocks of the following table. ``clk_smp`` and ``hclk``
must run while either reset is asserted. Outside reset, ``hclk`` may stop,
also during a transfer, which completes when it runs again.

============  =========  ======================================  ===================================
Pin           Frequency  Source                                  Relation
============  =========  ======================================  ===================================
``clk_smp``   1.125 GHz  converter's divider (18 GS/s / 16)      ``adc_data`` and ``ddc_data`` are
                                                                 timed to it (section 2.2)
``hclk``      250 MHz    fabric                                  asynchronous to ``clk_smp``
``scan_clk``  100 MHz    tester                                  scan shift only
============  =========  ======================================  ===================================

The block builds its own trunk and tree from the ``clk_smp`` pin, so the chip
delivers the clock to that pin only.

2.2 Arrival at the port registers
---------------------------------

The port budgets of section 4 count from the mean clock arrival at the
block's port registers, as the specification's limits do. The chip's tree
must therefore deliver the converter's launch clock and the down-converter's
capture clock aligned to that mean arrival, measured from the ``clk_smp``
pin. The block is timed with every port register at its own arrival
against the budget, so the chip balances to the mean only. The spread is
given so that the chip can see how far single bits stand from it.

The port registers are the 24 input registers inside each lane that take
``adc_data`` behind the lane's ``adc`` pins (192 in all), and the top's 192
output bank registers that drive ``ddc_data``. Their arrival is given in the
following table, in ps after the rising edge at the ``clk_smp`` pin.

======  ==============  ======================  =========  ========  ========  ========
Corner  Conditions      Port registers          Registers  Earliest  Mean      Latest
======  ==============  ======================  =========  ========  ========  ========
SS      0.63 V, 100 C   ``adc_data`` (lanes)    192        553.1     558.7     567.2
SS      0.63 V, 100 C   ``ddc_data`` (top)      192        540.1     557.7     579.1
TT      0.70 V, 25 C    ``adc_data`` (lanes)    192        427.9     432.7     440.2
TT      0.70 V, 25 C    ``ddc_data`` (top)      192        414.5     429.5     446.3
FF      0.77 V, 0 C     ``adc_data`` (lanes)    192        356.5     361.1     368.0
FF      0.77 V, 0 C     ``ddc_data`` (top)      192        343.6     356.5     370.8
======  ==============  ======================  =========  ========  ========  ========

The figures come from the routed top of run K15b, on the earlier outline of
456.5 x 204.7 um, and are refreshed on the final database. They were measured
in functional mode with the extracted parasitics, midway between the early
and late arrival under the block's on-chip variation derates, with each
corner in an OpenSTA session of its own. The top reads the lanes as their
Liberty views, so the lane's own latency from its ``clk_dp`` pin to its
``adc_data`` input registers (144.4 to 148.6 ps at SS, 108.2 to 112.0 ps at
TT and 87.6 to 91.3 ps at FF) is measured in the routed lane at the same
corner and added to the top's arrival at each lane's ``clk_dp`` pin.
``make port-arrival`` repeats the measurement on the current databases.

The block's hand-off Liberty (``craterellus_ss.lib``, ``craterellus_tt.lib``
and ``craterellus_ff.lib``) refers its port arcs to the ``clk_smp`` pin with
the insertion folded into each arc. Each view also gives the arrival at the
port registers of its own corner on the ``adc_data`` and ``ddc_data`` buses,
as the user attributes ``port_register_clock_arrival_min``, ``_mean`` and
``_max`` in ps from the ``clk_smp`` pin, defined in the library group. They
are taken from ``make port-arrival`` on the same routed database when the
views are written.

3 Resets
========

The two resets are given in the following table. Their behaviour is defined in
the Craterellus-TIC Interface Specification, sections 3.2 and 3.3.

===========  ======  ============================  ====================  =================================
Reset        Active  Timing at the pin             Minimum length        Resets
===========  ======  ============================  ====================  =================================
``rst_n``    low     asynchronous, synchronized    32 ``clk_smp``        the sample domain, settings and
                     inside                        cycles                results included
``hresetn``  low     synchronous to ``hclk``       2 ``hclk`` cycles     the AHB slave and the handshake
===========  ======  ============================  ====================  =================================

At power-up the chip should follow this sequence.

1. Start ``clk_smp`` and ``hclk`` with ``test_mode`` and ``scan_en`` low.
2. Assert ``rst_n`` and ``hresetn`` and hold each for at least its minimum
   length. The order of release is free.
3. Poll ``STATUS.READY`` until it reads 1, which it does from 155 ``clk_smp``
   cycles after ``rst_n`` rises (Craterellus-TIC Interface Specification,
   section 3.2). An access that reaches the sample domain while it is still
   in reset gets an ERROR response.
4. Write the settings and set ``CTRL.EN``.

``ddc_data`` is undefined from the fall of ``rst_n`` until 17 cycles after
its release, then carries corrected samples with the reset coefficients.
Either reset may also be asserted alone at any time. ``hresetn`` alone
leaves calibration running, while ``rst_n`` alone returns every register
except ``ID`` to its reset value.

4 Pins and port timing
======================

The pins are placed on the sides given in the following table.

=================  ==============================================================
Side               Pins
=================  ==============================================================
south              ``adc_data[191:0]``, lane-major in the converter's pin order,
                   lane 0 at the west end
north              ``ddc_data[191:0]`` in the same order, each lane's bits above
                   its own ``adc_data`` bits
east               ``hclk``, ``hresetn``, ``ahb_*``
west, above the    ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[17:0]``,
lanes              ``scan_out[17:0]``
west, lowest       ``clk_smp`` and ``scan_clk`` on M6, in the south port strip
=================  ==============================================================

The block is timed with the port constraints of the following table. Every
delay counts from the mean clock arrival at the block's port registers
(section 2.2).

==============  ===========  ==============  ==============  =====================  ======
Ports           Clock        Input delay     Output delay    Input driver           Load
                             (min, max)      (min, max)
==============  ===========  ==============  ==============  =====================  ======
``adc_data``    ``clk_smp``  0, 355 ps       --              ``BUFx4_ASAP7_75t_R``  --
``ddc_data``    ``clk_smp``  --              0, 400 ps       --                     5 fF
``ahb_*``       ``hclk``     0, 2.0 ns       0, 2.0 ns       ``BUFx4_ASAP7_75t_R``  5 fF
==============  ===========  ==============  ==============  =====================  ======

The AHB delays count from the mean arrival at the ``hclk`` registers. The
block's clock report gives that arrival across all of them (87 registers on
one local tree, 113.9 ps from the ``hclk`` pin at SS in run K15b), but not at
the bus port registers alone. ``rst_n`` is asynchronous and reaches only its
synchronizer, and ``hresetn`` is timed as a bus input.

5 Scan and test mode
====================

``test_mode`` and ``scan_en`` must be 0 in functional operation, and
``test_mode`` is static. With ``test_mode`` at 1, ``scan_clk`` replaces
``clk_smp`` and ``hclk`` behind the block's clock muxes. With ``scan_en`` at
1, the chains shift, every regional clock gate is forced on, and the
histogram macros are neither read nor written. The chains are given in the
following table.

================  ===================================  ==================
Scan ports        Chains                               Clock
================  ===================================  ==================
``[15:0]``        two in each lane, ``2l`` and         ``clk_dp``,
                  ``2l + 1`` for lane l                ``clk_acc``
``[16]``          top, sample domain                   sample root, gated
``[17]``          top, ``hclk`` domain                 ``hclk``
================  ===================================  ==================

The chains are stitched in the delivered netlist, while the RTL ties
``scan_out`` low. Each scan port passes an AND gate with ``scan_en`` beside
its pin, so no scan port carries a path in functional operation. The
constraints cover the ``func`` and ``shift`` modes. After a scan test
``rst_n`` must be asserted before functional use, so that the clear pass
zeroes the histograms.

6 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
vertical M9 straps of the grid, 1.6 um wide, with a strap of each net every
21.6 um over the full height. The chip connects to these straps at bump
points on a 50 um pitch, and the block's drop analysis takes only those
points as supplies. The specification's static drop limit of 3% per rail is
spent from the bump points to the cells, with 1.0% inside each lane and 2.0%
in the top's grid, so the drop above the bump points must be budgeted by the
chip. The 32 histogram macros draw 46.4 mW together while accumulating
(1.8 mW per 128x64 and 1.1 mW per 64x64 macro).

7 Estimates
===========

The ``fakeregfile`` macros of the kit have only a typical Liberty view, which
is read at every corner. Sign-off derates their timing arcs by 10%, and every
timing figure that rests on them, including the macro arcs folded into the
block's own Liberty, is an estimate. The macro power figures of section 6 are
the specification's, because the power and drop runs read a copy of the macro
Liberty without its power tables and add those figures per instance. The kit
has one set of extraction rules, so every corner reads the same SPEF.

The sweep takes each histogram word from the macro outputs in the two
cycles after its read, while no read of that memory is issued and the
word itself is cleared. This relies on the macro's read data holding while
``ren`` is low and across a write, which the project's model does and the
kit's Liberty allows (no arc from ``wclk`` to ``rdata``). The kit's own
Verilog model has other ports and sets the output to X at a clock edge
without a read, so the hold must be confirmed for the macro that the chip
uses.

8 Deliverables
==============

``make handoff`` builds the views of the following table from the final
databases of a clean checkout with the installed tools, and writes them to
``build/craterellus/views``. The lane's views are written to
``build/lane/views`` under the same names with ``lane`` in place of
``craterellus``, except that its one extraction is copied as
``lane_ss.spef`` and ``lane_ff.spef``.

=======  ===================================================  ==========================================
View     Files                                                Content
=======  ===================================================  ==========================================
GDS      ``craterellus.gds``                                  layout
LEF      ``craterellus.lef``                                  abstract for placement and routing
Liberty  ``craterellus_ss.lib``, ``craterellus_tt.lib``,      timing model at each corner of section 2.2
         ``craterellus_ff.lib``
Netlist  ``craterellus.v``                                    routed Verilog netlist with scan
SPEF     ``craterellus.spef``                                 extracted parasitics, one for every corner
SDC      ``craterellus_func.sdc``, ``craterellus_shift.sdc``  constraints for ``func`` and ``shift``
=======  ===================================================  ==========================================

Two reports go with the views and are built apart from them. ``make
clock-report`` gives the insertion and skew per lane on ``clk_dp`` and
``clk_acc`` at each corner, and ``make port-arrival`` gives the table of
section 2.2.
