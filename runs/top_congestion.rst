.. ------------------------------------------------------------------
.. top_congestion.rst
.. Top global-routing congestion, floorplan trials
.. ------------------------------------------------------------------

=================================
Run K2: Top Congestion Trials
=================================

Run K1 stopped in global routing with an overflow of 129,328. K2 re-routed
K1's placement and four floorplan variants, each placed again from the top
netlist of commit 2c8b452 in a scratch copy of the flow, with ideal clocks
and no tree or repair, and compared the first global-route pass on M2 to
M7 with a layer adjustment of 0.25. The committed flow was not changed.

1 Cause
=======

The overflow is horizontal. On K1's placement 20% of it lay in the 5.4 um
gap between the lane tops and the macros, which held 4,589 cells with their
rails and vias besides the lanes' 646 north pins each, and 67% lay over the
macros, where M1 to M4 are blocked and only M6 runs horizontally: 6 tracks
per 0.57 um routing cell against a demand of 10 to 14. The M2 and M4
overflow of K1 is mostly that shortage assigned to blocked layers. The lane
origins had already been snapped to one track phase by ``place_macro``, so
review item R3-4 did not add to it.

2 Variants
==========

The variants and the first-pass overflow are given in the following table.
gap5 puts the lanes on the 0.432 um site and track grid, raises the port
strip to 4.32 um so the lanes stand on the 2.16 um row grid, keeps the
5.4 um gap free of rows, and grows the band by the gap (die 456.5 x 199.3
um). Its edits are kept as ``runs/top_congestion.patch``.

===========================================  ======  =====  ======  =====  ======  =====  =======
Run                                          M2      M3     M4      M5     M6      M7     Total
===========================================  ======  =====  ======  =====  ======  =====  =======
K1, after tree and repair                    51,142  3,866  59,865  1,872  12,267  316    129,328
K1 placement, ideal clocks                   47,059  3,733  53,024  1,691  11,419  347    117,273
gap5                                         13,584  1,714  35,824  1,631  7,394   445    60,592
gap5 at K1's die height                      16,642  2,679  42,451  1,815  8,020   511    72,118
gap8 (8.64 um row-free gap)                  9,750   2,449  29,271  1,911  6,537   331    50,249
chan6 (gap5 with a 6 um pair channel)        12,784  2,030  35,864  2,465  6,613   1178   60,934
===========================================  ======  =====  ======  =====  ======  =====  =======

gap5 empties the gap (10,253 to 830) but leaves the macro rows at 32,136.
Allowed to iterate on M2 to M7, gap5 stopped on GRT-0229 (a usage
underflow) in the third or fourth extra round, and K1's placement had not
converged after 11 rounds. Setup at placement was +11.7 ps for gap5, -26.9
ps for gap8 (one endpoint) and +42.5 ps for chan6.

3 Next step
===========

The top's signals are limited to M7, so the macro rows cannot borrow M8,
although a probe on M2 to M8 did converge (gap5, 0 overflow after six extra
rounds). The horizontal buses that now cross the band over the macros (the
exchange wraps and the solver's read bus) must move into the rows above the
macros, or the macros must leave horizontal channels between them. gap5's
floorplan edits also need ``flow/cts_top.tcl`` to take its tap and trunk
rows by position instead of by row index, since the gap has no rows. None
of this has been run through the tree, repair or detailed routing.
