.. ------------------------------------------------------------------
.. top_floorplan.rst
.. Top floorplan with the macros along the north edge
.. ------------------------------------------------------------------

=====================================
Run K3: Macros Along the North Edge
=====================================

Run K2 had traced the top's overflow to buses crossing the macros, where
only M6 runs horizontally under the M7 limit. The congestion report of
K2's best variant named the nets in the overflowing routing cells: the
macros' read data on its way to the sweep read bus (``u_read_bus``), the
exchange windows and the corrected samples, all of them running along the
band. K3 tried two ways of keeping those buses off the macros, in a scratch
copy of the flow on the top netlist of commit b9a5c20 (the same netlist as
K1 and K2), with ideal clocks and no tree or repair.

- *Macros on top* (flip): the macros move to the north edge, and every top
  cell stands in a slab of rows between the lanes and the macros. No rows
  are left between the macros.
- *Macros low* (low): the macros stay above the lanes behind a row-free
  gap, and every top cell stands in rows above the macros.

1 Results
=========

The first global-route pass on M2 to M7 (layer adjustment 0.25) and the
outcome with up to 50 rounds of rip-up and reroute are given in the
following table. The slab is the height of rows between the lanes' halo and
the macros' halo.

======  ============================  ==========  ======  ======  ======  ==========================
Run     Change                        Die (um)    Setup   1st     of it   50 rounds
                                                  (ps)    pass    H / V
======  ============================  ==========  ======  ======  ======  ==========================
K2      gap5, best earlier variant    456.5 x     +11.7   60,592  --      stopped by GRT-0229
                                      199.3
flipB   flip, slab 31.4 um            456.5 x     +30.3   55,371  29,134  stopped by GRT-0229 in
                                      199.3                       18,366  round 1
flipC   flip, slab 36.7 um            456.5 x     +37.3   34,796  16,627  0 overflow after 9 rounds
                                      204.7                       18,152
flipD   flipC, 5 um pair channel      456.5 x     -19.2   34,066  --      not run
                                      204.7
lowC    low, 5.4 um gap, rows only    456.5 x     +28.9   9,870   6,523   stopped by GRT-0229 in
        above the macros              210.1                       3,334   round 4
======  ============================  ==========  ======  ======  ======  ==========================

GRT-0229 is the global router stopping on an edge usage of 65535, which it
reaches only under heavy overflow. flipC is the only variant that routed.
Its first pass still overflows in two places: horizontally in the top rows
of the slab under the middle lanes, where the read bus leaves the pair
channels, and vertically in some pair channels, where each channel carries
about 230 nets from the macro pins down to the slab. A wider pair channel
(flipD) did not change that, so the channel stays 3 um.

2 Adopted floorplan
===================

flipC became the top's floorplan (commit after b9a5c20): the lanes on the
0.432 um grid with a 4.32 um port strip, a slab of at least 36.8 um, the
macros along the north edge and no rows between them. A review of the
changed floorplan (R4-1 to R4-7 in the design review) then showed that in R0
and MY the macros' clock pins stand 33 um above the slab. The first tree on
the new floorplan confirmed it: the macro groups arrived at 659 ps against
a target of 604 ps. The macros are therefore mirrored in y (R180 and MX) and
aligned on their south edges, and each macro gets its own clock driver under
its clock pins. That placement was not routed in K3; its global route is
part of the next full run.

3 Not checked
=============

The trials ran without the clock tree and repair, which add about 13,000
cells, and without the mirrored macros. The outline of 456.5 x 204.7 um is
2.23:1, against the requirement's rectangle of about 2.5:1 (review R4-4).
