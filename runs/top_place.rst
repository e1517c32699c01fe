.. ------------------------------------------------------------------
.. top_place.rst
.. Top placement runs and the register file repair
.. ------------------------------------------------------------------

====================================
Runs P4 to P7: Top Through Placement
====================================

The top is placed with the lanes as blocks (abstract and timing model of
the placed lane) and the 32 macros with their 10% derate, at SS with 5% OCV
and 27 ps setup uncertainty and ideal clocks.

P4 gave -52.7 ps. Before P5 the synthesis script kept the duplicated bank
and reset registers apart (Yosys had merged the eight per-lane reset
registers), and the mapping then missed by 132 ps. The worst paths of P5
were the solver's lane index decoding 168 delta registers and the register
file's access decode::

    u_solver.u_gain.lane -> delta_gain[110]              965 ps
    ra_addr decode -> ~1,000 enables -> read multiplexer

Commit 422114c shifts each lane's step into the delta vector in lane order
and registers a remote access before decoding it (P6, -87 ps). The worst
paths of P6 were the accumulator update and the read multiplexer::

    u_regs.gain_acc[4][2]$_SDFFCE_PP0P_/D  827.51  914.66  -87.14 (VIOLATED)
    ra_rdata[13]$_DFFE_PP_/D               833.78  912.31  -78.54 (VIOLATED)

Commit 8c1773c splits the apply over two cycles (sum and limit, then load;
a write landing in either wins) and the read over two stages (field per
lane, then lane). P7 meets setup with 6.9 ps to spare.

==================  =======  =======  =======  =======
Figure              P4       P5       P6       P7
==================  =======  =======  =======  =======
Setup WNS (ps)      -52.7    -131.9   -87.1    +6.9
Setup TNS (ps)      -2,615   -5,791   -2,120   0
Hold WNS, FF (ps)   +3.4     +3.4     +3.4     +3.4
Top cells placed    48,247   48,135   --       48,319
Cell area (um2)     15,323   15,316   --       15,518
Utilization         50.5%    50.5%    --       50.3%
==================  =======  =======  =======  =======

P7's 9,103 slew violations are the scan-in pins on the single tie-low net,
which the chains replace. Clocks, routing and extraction were not part of
these runs. The top's synthesized netlist holds 44,369 logic cells against
the size check's 45,000 (1.5 times the planned 30,000), so little room is
left for growth at the top.
