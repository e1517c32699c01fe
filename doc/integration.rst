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
outline is a rectangle of about 424 x 170 um, an estimate derived in the
Craterellus-TIC Design Specification, section 8.1, that the LEF replaces.
Signals route on M1 to M7 inside the block, and its supply mesh covers the
whole block on M7, M8 and M9. Ports and registers are defined in the
Craterellus-TIC Interface Specification.

2 Clocks
========

The block needs the clocks of the following table. ``clk_smp`` and ``hclk``
must run while either reset is asserted.

============  =========  ======================================  ===================================
Pin           Frequency  Source                                  Relation
============  =========  ======================================  ===================================
``clk_smp``   1.125 GHz  converter's divider (18 GS/s / 16),     ``adc_data`` and ``ddc_data`` are
                         at the southwest corner                 timed to its edge at the pin
``hclk``      250 MHz    fabric                                  asynchronous to ``clk_smp``
``scan_clk``  100 MHz    tester                                  scan shift only
============  =========  ======================================  ===================================

The block builds its own clock trunk from the ``clk_smp`` pin, so the chip
delivers the clock to that pin only.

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
3. Poll ``STATUS.READY`` until it reads 1. The clear pass after the release
   of ``rst_n`` takes 128 ``clk_smp`` cycles, and an access that reaches the
   sample domain while it is still in reset gets an ERROR response.
4. Write the settings and set ``CTRL.EN``.

``ddc_data`` carries undefined values for 17 cycles after ``rst_n`` is
released. Either reset may also be asserted alone at any time. ``hresetn``
alone leaves calibration running, while ``rst_n`` alone returns every register
except ``ID`` to its reset value.

4 Pins
======

The pins are placed on the sides given in the following table.

=================  ==============================================================
Side               Pins
=================  ==============================================================
south              ``adc_data[191:0]``, lane-major in the converter's pin order,
                   lane 0 at the west end
north              ``ddc_data[191:0]`` in the same order, each lane's bits above
                   its own ``adc_data`` bits
east               ``hclk``, ``hresetn``, ``ahb_*``
west               ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[17:0]``,
                   ``scan_out[17:0]``
southwest corner   ``clk_smp``
=================  ==============================================================

The plan fixes no side for ``rst_n``. Its position is set with the top's pin
placement and is shown in the LEF.

The block is timed with the port constraints of the following table.

==============  ===========  ==============  ==============  =====================  ======
Ports           Clock        Input delay     Output delay    Input driver           Load
                             (min, max)      (min, max)
==============  ===========  ==============  ==============  =====================  ======
``adc_data``    ``clk_smp``  0, 355 ps       --              ``BUFx4_ASAP7_75t_R``  --
``ddc_data``    ``clk_smp``  --              0, 400 ps       --                     5 fF
``ahb_*``       ``hclk``     0, 2.0 ns       0, 2.0 ns       ``BUFx4_ASAP7_75t_R``  5 fF
==============  ===========  ==============  ==============  =====================  ======

The delays count from the mean clock arrival at the block's port registers,
so the chip's tree must deliver the converter's and the down-converter's
clocks balanced to that arrival, as it is reported in the block's clock
report.

5 Scan and test mode
====================

``test_mode`` and ``scan_en`` must be 0 in functional operation, and
``test_mode`` is static. With ``test_mode`` at 1, ``scan_clk`` replaces
``clk_smp`` and ``hclk`` behind the block's clock muxes. With ``scan_en`` at
1, the 18 chains shift, every regional clock gate is forced on, and the
histogram macros are neither read nor written. There are two chains in each
lane (on ``clk_dp`` and ``clk_acc``) and two at the top (sample domain and
``hclk``). The chains are stitched in the netlist, while the RTL ties
``scan_out`` low. The constraints cover the ``func`` and ``shift`` modes.

After a scan test ``rst_n`` must be asserted before functional use, so that the
clear pass zeroes the histograms.

6 Power
=======

The block has one supply, ``VDD`` and ``VSS``. The chip feeds the M9 mesh
through bump points on a 50 um pitch, and the drop analysis takes only those
points as supplies. The static drop limit of 3% per rail is spent from the
bump points to the cells, with 1.0% inside each lane and 2.0% in the top's
grid, so the drop above the bump points must be budgeted by the chip. The 32
histogram macros draw 46.4 mW together while accumulating (1.8 mW per 128x64
and 1.1 mW per 64x64 macro).

7 Macro timing views
====================

The ``fakeregfile`` macros of the kit have only a typical Liberty view. Sign-off
derates their timing arcs by 10% at every corner, and every timing figure that
rests on them, including the arcs in the block's own Liberty, is an estimate.
The power and drop runs read a copy of the macro Liberty made at build time
without its power tables, and add the macro figures above per instance.

8 Deliverables
==============

The views of the following table are delivered for both levels. ``make``
builds all of them from a clean checkout of the repository with the installed
tools.

================  ===========================  ===============================================
View              Levels                       Content
================  ===========================  ===============================================
GDS               ``craterellus``, ``lane``    layout
LEF               ``craterellus``, ``lane``    abstract for placement and routing
Liberty           ``craterellus``, ``lane``    timing model for each sign-off corner (SS at
                                               0.63 V and 100 C, and FF)
Netlist           ``craterellus``, ``lane``    routed Verilog netlist with scan
SPEF              ``craterellus``, ``lane``    extracted parasitics
SDC               ``craterellus``, ``lane``    constraints for ``func`` and ``shift``
Clock report      ``craterellus``              insertion delay and skew per lane on
                                               ``clk_dp`` and ``clk_acc``
================  ===========================  ===============================================
