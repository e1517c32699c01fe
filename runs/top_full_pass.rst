.. ------------------------------------------------------------------
.. top_full_pass.rst
.. First routed top and its sign-off
.. ------------------------------------------------------------------

==================================
Run K4: First Routed Top
==================================

K4 took the top of run K3's floorplan from synthesis to GDS with ``make``
on the scripts of commit c4dcf4f, at eight threads, and ran the installed
sign-off and the project's own checks on the result. The lane was the
signed-off lane of runs L3 and L4, whose views it read. The stages and
their results are given in the following table.

=====================  =======  ==================================================
Stage                  Minutes  Result
=====================  =======  ==================================================
floorplan to placement 6        die 456.5 x 204.7 um, setup +3.1 ps (ideal clocks)
scan, tree, repair     17       setup +11.8 ps, hold +8.0 ps on placement parasitics
global route           9        0 overflow after 11 rounds, 1,086,830 um
detailed route         89       47,650 markers on the first pass, 3 after 64 rounds
finish and GDS         6        53,422 cells without fill, utilization 44.7%
=====================  =======  ==================================================

.. image:: pictures/top_final.png

1 Route
=======

Global routing converged on M2 to M7 in 11 rounds, the first time the top
has routed. The repair rounds that the lane runs after global routing were
left out at the top (its own global-route script): on the first attempt
they read the registers' clock at 646 ps from the in-session estimate,
while the estimate from the written guides read 360 ps, and round 1 left
setup at -311 ps with hold repair stalled on 1,204 endpoints. Detailed
routing took 89 minutes and 31 GB at its peak. Its last 40 rounds worked on
ten markers or fewer and left three, a Rect_Only rule on M6 at the
``clk_smp`` pin shape.

2 Clock
=======

The clock report on the final database with its extracted parasitics gave
the following figures at SS, in ps from the ``clk_smp`` pin.

======  =============  ==============  ===========  ======
Lane    clk_dp mean    clk_acc mean    macros mean  Skew
======  =============  ==============  ===========  ======
0       605.0          605.7           597.4        15.3
1       605.2          605.5           606.3        12.4
2       616.4          617.0           633.7        24.7
3       613.6          614.4           628.3        22.4
4       627.2          628.0           640.3        19.8
5       624.4          624.5           632.1        15.4
6       618.4          618.7           623.0        12.5
7       617.4          617.6           608.8        15.9
top     634.4 (597.9 to 672.0), hclk 109.0
======  =============  ==============  ===========  ======

Skew across each lane and its macros is 12 to 25 ps against 100 ps, but
every sink is over the 600 ps insertion limit, by up to 72 ps. The trunk's
extracted stages take 50 to 86 ps each (``clock_trunk_1`` 104 ps,
``clock_h0`` 256 ps, ``clock_tap_4`` 448 ps, lane 4's pin 484 ps), against
about 22 ps in the guide estimate, so the trunk's wires did not stay on
the double-width M6 and M7 that its rule names. The next tree must keep
the trunk on those layers or add repeaters where the wire dominates.

3 Sign-off
==========

``signoff run signoff/craterellus.toml`` on eight cores took 28 minutes, of
which the design rule check took 7. Its failing checks were::

    FAIL  structure    ahb_htrans[0] unread
    FAIL  crossings    81 crossings with no [[crossing]] entry
    FAIL  electrical   747 pins over the slew limit, worst u_mux_ahb.u_ao/B1 2.195 ns
    FAIL  slack        setup/func/SS -0.34548 ns, hist_addr[6] to u_lane_0/hist_addr[6]; 1033 endpoints
                       hold/shift/FF -0.31632 ns, ack to u_ahb.u_ack_sync.stage1; 119 endpoints
    FAIL  equiv        16 of 8480 macro inputs differ: u_lane_7/scan_in[0] ...
    FAIL  routing      3 Rect_Only markers on M6 at clk_smp
    FAIL  ir           2.57 % on VDD, 2.71 % on VSS (at most 2), at u_mem_cm0_0
    FAIL  rtl          616 of 8859 registers' next states differ; 16 macro inputs
    FAIL  drc          56711 of 'Min. spacing between V6 : 45nm' (V6.S.1-2-3), 194 of 966 windows

Placement, size, design, grid, bench, parasitics, corners, coverage,
macros, power, clocks (slew at clock pins and port skew), constrained,
exceptions, LVS, sdc, gatesim, mutants, levels and goals passed. Each failure stands in
``signoff/pending`` with its figure. The causes, as far as they were traced:

- Setup: the sequencer's ``hist_addr`` and the register file's
  coefficients run from the middle of the slab to the far lanes' side pins.
  They met timing on placement parasitics and fail by up to 345 ps on the
  extracted layout, where the clock also arrives later than estimated. No
  repair has run on the routed layout.
- Hold in shift: ``scan_clk`` reached the bus registers through one
  unbuffered net at about 980 ps, and the sample registers at about 660 ps,
  so the paths from the sample domain into the bus synchronizers missed by
  up to 316 ps. (An earlier version of this record had the two arrivals the
  wrong way round.)
- Slew: ``scan_clk`` enters on the west edge and reaches the bus clock mux
  at the east end on one unbuffered net, held as instantiated.
- Equivalence: the scan port gates added in the layout hold the lanes'
  ``scan_in`` pins at 0 when ``scan_en`` is 0. The RTL passes the ports
  straight through, so the gates belong in the RTL.
- RTL check: besides the same 16 pins, 245 registers of the register file
  lost their names in synthesis, and 616 next states could not be paired.
- Drop: the northwest macros, on the die's edge, reach the M7 straps only
  through their M4 bars.
- DRC: the core grid's stacked vias from the M2 rails to the M7 straps were
  made without a cut pitch, so their V6 cuts stand 34 nm apart against
  45 nm. The lane and macro grids already set one; the core grid needs the
  same.

4 Own checks
============

The project's own checks on the same database gave the following results.

=======================  =====================================================  ======
Check                    Result                                                 Passes
=======================  =====================================================  ======
scan shift, 18 chains    every chain, exact length and parity, 3.5 minutes      yes
four-state reset         640 cycles, no unknown control output                  yes
routed database          SLVT 0.0% of 53,422 cells, wiring up to M7             yes
floorplan on the final   utilization 44.7% of 35,745 um2, channels 3.9 to 4 um  yes
clock report             skew 12 to 25 ps, insertion 597 to 672 ps              no
flat timing              func SS setup -574.3 ps, func FF hold -12.5 ps,        no
                         shift hold -266.4 (SS) and -317.4 ps (FF)
=======================  =====================================================  ======

Flat timing is worse than the sign-off's setup because it times the paths
inside the lanes with the top's late clock, where the sign-off stops at the
lane's Liberty view.

Each of these checks was also run once on a bad input made from the K4
database (``make signoff-faults``), and each failed as it must: the scan test
with one top flop's SI rewired (chain 16 in error), the routed check with
SLVT forced on a third of the cells (33.3%) and with one wire moved to M8,
the clock report with 150 ps added to each lane's ``clk_acc`` (skew up to
165.9 ps), and flat timing with 150 ps added on lane 3's ``clk_acc`` and
with the lane SPEF cut to 5,000 nets.

5 Not done
==========

The repair stage on the extracted layout (``flow/eco_top.tcl``, stage
6_3_eco) stopped twice on EST-0104: the resizer cannot work on parasitics
read from a SPEF, and estimating them again from the routes would bring
back the clock estimate that misled the global-route repair. The top's
hand-off Liberty, abstract and SPEF copies (``make views-top``) were not
made in K4 and were made afterwards from the same database.

6 Run K5
========

K5 ran the sign-off again on the same database with ``--record``, after the
crossing entries and the entry for ``ahb_htrans[0]`` had been added, and
wrote the top's figures to ``runs/signoff.csv``::

    OPEN  crossings    10 of 11 items passed (shift: 8 crossings from hresetn)
    PASS  faults       2 of 2 items passed (reset check, scan shift test)
    SIGNOFF FAIL craterellus (not signed off): 21 passed; failed: structure;
      open: equiv, rtl, crossings, routing, ir, drc, slack, electrical

Structure now passed, and failed only because its pending row had nothing
left under it; the row was removed. The functional crossings are clean.
In shift mode the reset entry for ``hresetn`` made that input asynchronous,
so its paths into the bus registers became crossings; the entry now
applies in functional mode only, which has not been run. The top's power
at SS in the workload is 324.3 mW, with the macros at the specification's
1.8 and 1.1 mW each.
