.. ------------------------------------------------------------------
.. function.rst
.. Testbench, coverage, mutants and the project's own checks
.. ------------------------------------------------------------------

===========================================
Runs B1, C1, M1 and X1: Function and Checks
===========================================

1 Testbench
===========

``signoff run signoff/craterellus.toml --only bench`` (commit 8c1773c)
passes all ten runs, 27 s for build and runs. The workload run gives the
figures that the locked goals read.

========================  =====  =========================
Figure                    Value  Goal
========================  =====  =========================
samples_per_cycle         16     at least 16
latency_cycles            17     at most 20
latency_spread_cycles     0      0
solve_cycles              1,278  at most 4,096
uncounted_events          0      0
========================  =====  =========================

The lane's configuration runs the same bench through ``u_lane_0`` to
``u_lane_7`` and passes too.

2 Coverage
==========

Run C1 (commit 848787f) covers 98.3% of the RTL's lines and 97.4% of its
branches, against 90% for each. The first coverage build failed the
registers run, because a port that a class drives through the virtual
interface was not re-evaluated in Verilator's coverage build (a byte-sized
write reached the slave as a word write). The bench now passes its bus
inputs through registers taken on the falling edge of ``hclk``.

3 Mutants
=========

The first mutant run stopped before drawing: with no mutant on, every run
failed on the RTL as Yosys reads it, with XSUM reading all ones and XMEAN 0.
The solver wrote per-lane fields with a variable part-select
(``res_xmean[15*lane +: 15]``), which Verilator simulates wrongly once Yosys
has lowered it; Icarus simulated the same netlist correctly. The writes now
use constant slices.

Run M1 (commit 848787f, 366 s for the mutants) caught 28 of 30 mutants over
all modules and 16 of 20 in control logic, against 26 and 14. The bench was
then extended for its survivors (READY read back to back through the clear
pass, scan_clk running in every functional run, a HOLD on every lane and
quantity, mu steps over eight windows with a changing qualified set), which
caught the clock-mux and held-offset mutants. The next draw (run M2, on the
RTL of commit 8c1773c) left a real gap: a gain write landing in the first
apply cycle could be forgotten. The registers run now steers a write into
each apply cycle for every lane and quantity, and run M3 (commit 9048b40,
7.4 minutes) catches that mutant::

    lane 0 GAIN reads 0x00001ff7 after a write of 8210 -13.83 cycles from the apply mark

M3 caught 27 of 30 and 18 of 20. The five survivors, with what was found for
each, are listed below. Copies of the RTL edited in a scratch folder (a write
in the first apply cycle ignored, for each quantity, and the apply winning
over a write in the second cycle) all fail the registers run.

=====  ================================================  ============================================
Item   Survivor                                          Finding
=====  ================================================  ============================================
4      ``res_xmean`` loaded in every divide cycle        the last load is the final quotient, so the
                                                         values that the steps and registers use are
                                                         the same
7      ``u_seq.state_next[1]`` stuck at 1 in the ready   READY would rise during the clear pass, but
       condition                                         the earliest STATUS read that the AHB side
                                                         can serve after a reset still reads 0; no
                                                         port difference was found over 150 delays
28     ``u_offset.stepped`` stuck at 1                   a lane outside P has a weight of 0 or is
                                                         held, and a held lane is never stepped
97     crossing range inverted in the clear              the crossing memories take address bits
                                                         [5:0], so the second half of the clear pass
                                                         writes the same words
102    read data loaded on every acknowledge             AHB defines read data only in a read data
                                                         phase, where the values agree
=====  ================================================  ============================================

After the RTL changes of run K6 (commit 7721f4d) the draw changed, and run
M4 caught 28 of 30 mutants and 17 of 20 in control logic (bench, coverage and
mutants, 476 s with 4 jobs). Survivors 7 and 28 are the items above, 95 and
98 are items 97 and 102 under new numbers, and one is new:

=====  ================================================  ============================================
Item   Survivor                                          Finding
=====  ================================================  ============================================
107    ``lane_space`` stuck at 1 in lane 5's write       the AHB slave answers every address outside
       decode                                            the map with ERROR and passes none of them
                                                         on, and the global registers decode to lane
                                                         0, so no write with lane 5 selected lies
                                                         outside the lane space; the registers run
                                                         now writes each lane register's aliases and
                                                         every global register with a value that no
                                                         lane holds, and passes on the mutated RTL
=====  ================================================  ============================================

4 Four-state reset check
========================

``scripts/xcheck.sh`` runs the top in Icarus from reset with its own
four-state models of the four kit cells that the RTL instantiates, and
checks the bus and scan outputs, the memory enables, the lane settings, the
sequencer outputs and the corrected stream for unknown values. It passes,
640 cycles checked (commit 7721f4d). With the planted fault
``tests/faults/gain_without_reset.patch`` it fails::

    XCHECK unknown lane setting or sequencer output at                39000
    XCHECK checked 640 cycles, 600 with unknown values
    0 passed, 1 failed

A first version checked only the ports of the top and passed on that fault,
because the saturation in ``lane_correct`` turned the unknown gain into a
known full-scale output.

5 Floorplan check
=================

``scripts/check_floorplan.tcl`` passes on both placed levels (25 items at
the top, 23 in the lane). It failed as expected on a copy of the top with
one crossing macro turned::

    FAIL  macro pairs   32 macros, 2 without a facing partner {u_mem_am0_3.g_amplitude.u_macro (MY, pins east)} {u_mem_cm0_3.g_crossing.u_macro (MY, pins east)}
    24 passed, 1 failed

and on a settings copy with the top utilization raised to 0.55, and on the
lane's floorplan database, which has no scan flops and no grid yet.
