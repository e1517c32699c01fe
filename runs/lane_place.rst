.. ------------------------------------------------------------------
.. lane_place.rst
.. Lane placement runs and the repipelined Farrow
.. ------------------------------------------------------------------

=====================================
Runs P1 to P3: Lane Through Placement
=====================================

The lane is placed with its scan flops swapped in, at SS with 5% OCV and
27 ps setup uncertainty, ideal clocks and placement parasitics.

P1 ran on the first Farrow RTL, before it was committed. It missed by
115 ps on 178 endpoints, in two places of ``lane_farrow``. The Horner stages
spent about 130 ps fanning ``mu_q`` out to six multipliers before a 15 x 10
multiply and add, and the sub-filter stage was a serial shift-add chain
(-102 ps). The Farrow was rewritten with each constant multiply as a
signed-digit shift-add tree, mirrored taps of equal weight added before one
multiply, and the groups summed in a balanced tree (commit 0b5b9f2).

P2 (commit 0b5b9f2) and P3 (commit 848787f, flow with port buffers and
prefix adders in the histogram engine only) then met the placement target
of -45 ps. The worst endpoints of P3 are the sub-filter group registers of
``lane_farrow``::

    u_farrow1.group_q[181]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.47  849.57  -17.10 (VIOLATED)
    u_farrow1.group_q[183]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.85  847.76  -13.90 (VIOLATED)

The hold misses at FF are all on the memory-bus outputs, whose -55 ps
minimum output delay pads the macros' hold inside the lane; they are
repaired after the clock tree.

==================  ==========  ==========  ==========
Figure              P1          P2          P3
==================  ==========  ==========  ==========
Setup WNS (ps)      -115.3      -28.3       -17.1
Setup TNS (ps)      -10,883     -128.1      -46.3
Hold WNS, FF (ps)   -20.0       -19.9       -19.6
Placed cells        33,107      24,776      25,354
Utilization         57.6%       54.8%       55.5%
==================  ==========  ==========  ==========

Clocks, routing and extraction were not part of these runs.
