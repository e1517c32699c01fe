.. ------------------------------------------------------------------
.. top_eco.rst
.. Sizing repair on the routed top, runs K15c to K15e
.. ------------------------------------------------------------------

==============================================
Runs K15c to K15e: Sizing Repair After Routing
==============================================

The flow's repair stage on the routed top (stage 6_3) swaps LVT cells of
failing paths to their SLVT twins and changes no wire. Stage 6_4
(``make eco-sizing-top``, ``flow/eco_sizing_top.tcl``) also sizes cells
and adds hold buffers, and routes again only the nets that changed. It
was tried on run K15b's routed database, in a build folder of its own at
four threads. It is not part of the chain yet, because no run of it has
ended with both of its gates passing.

1 Stage
=======

Each step runs in an OpenROAD session of its own, because extraction
rewrites every wire of its session's database and drops the router's
patches.

=====  =========================  ===========================================
Step   Script                     Work
=====  =========================  ===========================================
1      ``extract_top.tcl``        extraction of the routed input
2      ``eco_repair_top.tcl``     SLVT twins and sizing for setup, RVT twins
                                  of hold-path gates with setup room, hold
                                  buffers at a 1 ps margin, legalisation with
                                  the untouched cells held, fill, incremental
                                  global route
3      ``eco_route_top.tcl``      detailed route of the changed nets, pass
                                  by pass
4      ``extract_top.tcl``        extraction of the result
5      ``eco_sizing_top.tcl``     timing report, gate on the router's markers
6      ``eco_check_top.tcl``      gate on pins that no wire of their net
                                  reaches, then on the SLVT share
=====  =========================  ===========================================

Nets of 40 um or more keep their wires, so none of their cells is resized
or pin-swapped and they take no hold buffer. On run K15c, cells that
repair had upsized on such nets were routed again with much more M2
(net9948 from 9 to 48 um of M2) and the extracted setup read -97.8 ps
where repair had read +0.04 ps.

2 Routed Nets
=============

A worker of the router stops the whole route on DRT-1231 when a net that
keeps its wire has a wire point on one of its pins inside the worker and
none of that pin's access points there. The two pins that had stopped
earlier trials (SE of ``u_regs.xsum[231]`` at x = 243,390 and D of
``lane_xi[521]`` at x = 259,350, in dbu) both lie on a 7-gcell worker edge
where the main route had ended a segment on the pin. The stage therefore
takes as a risk only a wire point on the pin's own layer away from every
access point of the pin's class, chooses its worker grids by those points,
and routes only their nets again: 136 nets for five grids, against 1,880
nets when every wire across a pin on any layer was taken. Unchanged nets
whose wires run over an added cell's pins are routed again too (six M2
shorts at hold buffers in run K15c). The first pass starts at offset 0 and
at four times the full route's shape costs, which double every two passes.

The router's markers after each pass are given below.

=====  ===========  ==========================================================  ==============
Run    Nets routed  Markers after each pass                                     Minutes
=====  ===========  ==========================================================  ==============
K15c   217          519, 150, 9, 9, 7, then 7 up to pass 24                     16.8 to pass 5
K15d   386          1,343, 642, 121, then stopped in pass 3                     43
K15e   356          1,276, 612, 142, 70, 41, 41, 7, 5, 5, 4, then 4 up to        77, stage
                    pass 24
=====  ===========  ==========================================================  ==============

K15e logged no DRT-1231 and no broken connection (DRT-0206), and peaked at
12.3 GB. Its four markers are on M3 against the supply straps (three
spacing, one short on net15631, net11066, net13981 and net14013), and were
not looked into.

3 Timing
========

The figures below are setup at SS and hold at FF on OpenRCX parasitics.
K15e's result is not valid, because 1,401 pins on 215 nets had no wire
(see below).

=================================  ============  ============  =============  ============
Figure                             K15b before   After the     Repair's own   K15e result
                                   the stage     SLVT swap     estimate       (invalid)
=================================  ============  ============  =============  ============
Setup WNS (ps)                     -125.4        -35.6         -35.6          -70.2
Setup failing endpoints            692           25            22             10
Hold WNS (ps)                      -9.1          -9.1          +2.0           -4.4
Hold failing endpoints             28            43            0              19
Pins over the slew limit           275           259           not read       315
=================================  ============  ============  =============  ============

The RVT twins alone (113 cells) took hold from -9.1 to -5.7 ps without
changing a wire. With the long nets held, sizing did not improve setup on
the swap's -35.6 ps.

4 Open
======

- In K15e the RVT swaps were made after the incremental global route had
  started, so the router took the swapped cells' nets as changed and
  dropped their wires, while the list of changed nets did not name them.
  Their guides were cleared and 215 unchanged nets ended unrouted (1,401
  pins), which the stage's open-pin check found. The committed stage
  makes the swaps before the incremental route starts and adds every net
  whose wire is gone to the changed nets; its repair session alone then
  listed 122 changed nets. Its route, extraction and timing were not run.
- The four M3 markers against the supply straps stand.
- The open-pin check passes on run K15b's routed database (0 open pins of
  201,621) and fails with one net's wire removed (5 open pins,
  ``make check-eco-open-top-fault``). The SLVT share of logic cells
  (``scripts/check_routed.tcl``) was not run on the result.
- The stage has not been run on a route of the outline at the targets.
