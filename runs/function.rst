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

Run B2 repeats the bench on commit 54082e4, which sweeps a word every
second cycle over the two-beat read bus. Every run passes (17 of 17 items,
32 s), and ``solve_cycles`` rises to 2,302. The other figures are those of
the table.

The bench was run on two copies of that RTL with a planted fault from
``tests/faults/``. Both fail the registers run, which is the first to read
window sums::

    read_chain_lane      BENCH FAIL: window 1 lane 4: ACOUNT 0, expected 128
    sweep_back_to_back   BENCH FAIL: window 1 lane 0: ACOUNT 3982734322, expected 128

``read_chain_lane`` leaves lane 4's beat off the bus, and
``sweep_back_to_back`` issues a sweep word in every cycle, so that the
crossing beat meets the next word's read.

1.1 Runs
--------

The testbench runs are listed in the following table. Each is selected by
``+test=NAME`` and has a budget of 40 s in the sign-off.

==================  ==========================================================
Run                 Purpose
==================  ==========================================================
``workload``        sustained windows, the figures that the locked goals read
``model_ramp``      corrected stream and window sums of the model's ramp case
``model_tone``      corrected stream and window sums of the model's tone case
``forwarding``      word forwarding in the histogram engines
``zero_sum``        steps of each quantity sum to zero
``gates_clear``     clear pass after ``rst_n`` in each window phase and after scan
``ahb_reset``       ``hresetn`` alone in writes, ERROR responses and lists
``crossing_min``    lanes below XMIN keep their mu
``resets``          reset values, ``rst_n`` in a window, each reset in a write
``reset_crossing``  each reset in every cycle of a register transfer, then
                    ``rst_n`` in every cycle around the apply of a window
``reset_random``    resets of random kind, length and time from random states
``registers``       register map, aliases and writes in every apply cycle
==================  ==========================================================

1.2 Reset tests
---------------

The resets, their minimum lengths and the behaviour after each are given in
the Craterellus-TIC Interface Specification, sections 3.2 and 3.3. The
following table gives the runs that cover each reset requirement.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Requirement
     - Runs
     - Check
   * - ``rst_n`` alone in mid-traffic
     - ``resets``, ``gates_clear``, ``reset_crossing``, ``reset_random``
     - reset values, discarded window, clear pass, ERROR while in reset,
       next window counted
   * - ``hresetn`` alone in mid-traffic
     - ``ahb_reset``, ``reset_crossing``, ``reset_random``
     - settings and coefficients kept, the window runs on and applies as
       modelled
   * - access in the first cycle after ``hresetn``
     - ``ahb_reset``, ``reset_crossing``, ``reset_random``
     - reads and a write in the first ``hclk`` cycle are served, with no
       data of a dropped transfer
   * - access in the first cycle after ``rst_n``
     - ``reset_crossing``, ``reset_random``, ``resets``
     - the first transfer whose address phase starts 16 ns or more after
       the rise is served at once, with the reset value
   * - ``rst_n`` alone at 32 ``clk_smp`` cycles
     - ``resets``, ``reset_crossing``, ``reset_random``
     - low across exactly 32 rising edges
   * - ``hresetn`` alone at 2 ``hclk`` cycles
     - ``ahb_reset``, ``reset_crossing``, ``reset_random``
     - low at exactly 2 rising edges
   * - both resets together
     - ``resets``, ``reset_crossing``, ``reset_random``, ``gates_clear``
     - both at their minimum lengths, the slave and the sample domain
       both recover
   * - random start state
     - ``reset_random``
     - see below
   * - reset in each cycle of a transfer between clocks
     - ``reset_crossing``
     - see below
   * - ``rst_n`` in the apply of a window
     - ``reset_crossing``
     - see below

``reset_crossing`` lands ``rst_n``, alone and together with a 2-cycle
``hresetn`` pulse, in each of the 36 ``clk_smp`` cycles from the address
phase of a register read and of a register write, which spans the longest
transfer (a write with 6 wait states). For the write, the internal reset of
the register file falls from the cycle in which it takes the write to 35
cycles after it (seen with a probe on a scratch copy). ``rst_n`` is held
for exactly 32 cycles. A read that is answered OKAY must return the value
from before the reset, and the register must read its reset value after
release, so a request that crossed late cannot take effect. It then moves
the release of ``rst_n`` across an access in steps of one ``clk_smp``
cycle, from before the rise to more than 16 ns after it, with reset lengths
of 32 to 36 cycles. An access whose address phase starts before the rise
must end with ERROR, one that starts 16 ns or more after it must be served,
and in between an ERROR write must have no effect and an OKAY write must
take effect. Last, it pulses ``hresetn`` in each of the first 8 ``hclk``
cycles of a read, at both phases of ``hclk`` against ``clk_smp``, and
checks that the transfers from the first cycle after the pulse return their
own data.

``reset_random`` runs 16 trials. Each trial writes random settings and four
random coefficients, drives a tone of random frequency, amplitude and
noise, starts a window or stays idle, and then applies ``rst_n``,
``hresetn`` or both, at a random ``clk_smp`` cycle and sub-cycle phase,
with random register reads in flight. Half of the resets are held at their
minimum lengths and the others up to 8 ``clk_smp`` or 2 ``hclk`` cycles
longer. After ``rst_n`` every register must read its reset value and the
next window must count cleanly. After ``hresetn`` alone the settings and
coefficients must be kept and a running window must apply as modelled.
In a window ``rst_n`` lands at most 900 cycles after the accumulation, well
before the apply, because the scoreboard cannot tell whether a reset near
the apply cut it. ``gates_clear`` also lands ``rst_n`` in the sweep and the
solve, and ``reset_crossing`` in the apply itself.

After its transfer trials, ``reset_crossing`` goes on in the same run to
the apply, since the sign-off's bench takes at most twelve runs. It first
measures the lag from the address phase of a CTRL
write that sets EN to the apply mark of its window (the window end on
``ddc_data`` plus ``SOLVE_CYCLES``), in two windows of K = 5. The write is
placed at an ``hclk`` edge at least 0.2 ``clk_smp`` cycles from a sample
edge, so that its request always reaches the sample domain after the same
number of edges. The two lags must agree, as must a third measured after
the trials. Each trial moves the settings and two coefficients off their
reset values, starts such a window and pulls ``rst_n`` low for exactly 32
cycles at one cycle from 21 before the predicted mark to 2 after it. The
mark trails the binning by at most the latency of 17 cycles and the
internal reset trails the pin by 3, so the 24 trials meet both apply cycles
at the pin and inside. After release the first access from 16 ns on must be
served, every register must read its reset value, the stream must follow
the reset coefficients and the next window must count cleanly. The stream
is not compared from 40 cycles before the mark to the release, since the
new coefficients may or may not reach the lanes before the reset does. A
probe on a scratch copy placed the apply one cycle before the mark, so the
trials at -4 and -3 reset the register file in the first and the second
apply cycle, and in the trial at -1 ``rst_n`` falls at the pin in the apply
cycle.

The bench starts from the simulator's zero power-up state (Verilator,
``--x-initial unique`` without a random reset seed), so a random state at
power-up is not simulated by the bench. The four-state reset check
(section 4) starts from unknown values instead.

Note that ``hclk`` and ``clk_smp`` run at a fixed ratio of 4.5 in the
bench, so an ``hresetn`` edge meets ``clk_smp`` at two phases only. The
sub-cycle phase of ``rst_n`` is random in ``reset_random`` only.

1.3 Reset test results
----------------------

``signoff run signoff/craterellus.toml --only bench`` passes all twelve
runs (17 of 17 items, 38 s with four jobs), and the lane's configuration
passes its three runs. ``reset_crossing`` simulates 261 us in about 3.7 s
and ``reset_random`` 174 us in about 2.3 s, against the watchdog of 400 us
and the budget of 40 s.
``reset_random`` also passed with nine other simulator seeds. None of the
runs found a fault in the RTL. With the apply trials in their own run,
thirteen in all, coverage was
98.4% of lines and 97.5% of branches, and 28 of 30 mutants are caught, 18
of 20 in control logic (465 s for the mutants with four jobs). The survivors are items 7, 95 and 98 of section 3
and the held offset step of item 28, drawn as number 27.

Each reset run was seen to fail on a copy of the RTL with a planted fault
from ``tests/faults/``. Every fault was run through the thirteen runs of
that layout, with the apply trials in a run of their own, and the results
are in the following table. The apply trials now end the run
``reset_crossing``, which fails on ``apply_held_in_reset`` with the same
first failure.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Fault
     - Runs that fail
     - First failure of a reset run
   * - ``read_data_cleared``
     - ``reset_crossing``
     - ``rst_n 9 clk_smp cycles into a read: read returned 0x00000000
       with OKAY, expected 0x000000da from before the reset``
   * - ``handshake_ignores_reset``
     - ``reset_crossing``, ``resets``
     - ``rst_n 0 clk_smp cycles into a read: read returned 0x00000008
       with OKAY, expected 0x000000c8 from before the reset``
   * - ``acknowledge_kept_in_reset``
     - ``reset_crossing``, ``resets``
     - ``AHB: transfer at 0x010 hangs``
   * - ``ready_seen_late``
     - ``reset_crossing``, ``reset_random``, apply trials, ``resets``,
       ``gates_clear``
     - ``STEP_GAIN read with its address phase 18.8 ns after rst_n rose:
       response 1``
   * - ``xmin_kept_in_reset``
     - ``reset_random``
     - ``0x01c reads 0x00000083 after reset, expected 0x00000040``
   * - ``ready_not_synchronized``
     - ``reset_crossing``
     - ``read with its address phase -0.2 ns after rst_n rose: response
       0 while the sample domain was in reset, expected ERROR``
   * - ``write_skips_ready_check``
     - ``reset_crossing``
     - ``write with its address phase -9.1 ns after rst_n rose: STEP_GAIN
       read with its address phase 18.9 ns after rst_n rose: response 0,
       data 0x000001b8, expected 0x00000008``
   * - ``settings_wait_for_clear``
     - ``reset_crossing``, ``resets``
     - ``write with its address phase 7.2 ns after rst_n rose: STEP_GAIN
       read with its address phase 39.2 ns after rst_n rose: response 0,
       data 0x00000008, expected 0x000001d8``
   * - ``hresetn_registered``
     - ``reset_crossing``, ``reset_random``, ``ahb_reset``, ``resets``
     - ``after hresetn in cycle 0 of a read: STEP_MU 0x00000008, XMIN
       0x00000320, STEP_OFFSET 0x00000258``
   * - ``apply_held_in_reset``
     - apply trials (``reset_crossing``)
     - ``rst_n -4 cycles from the apply mark: 0x100 reads 0x00002012
       after reset, expected 0x00002000``

``read_data_cleared`` clears the bridge's held read data on ``rst_n``, so
a read acknowledged a few cycles before the reset reaches the bridge is
answered OKAY with zero. Only a reset in those few ``clk_smp`` cycles finds
it, and no older run does.

The next four faults each trip one of the checks of ``reset_crossing``
around a release. ``ready_not_synchronized`` takes ``ready`` into the slave
without its synchronizer, so the slave sees the sample domain leave reset
two ``hclk`` cycles early and serves a read whose address phase starts
before the rise of ``rst_n``. It fails the check of ERROR for such an
access. ``write_skips_ready_check`` raises the request of a write without
looking at ``ready`` first, so a write that starts in reset reaches the
bridge once it leaves reset, while the slave, still seeing the reset, ends
it with ERROR. ``settings_wait_for_clear`` drops writes to the global
settings until the clear pass has ended, so a write that starts 7.2 ns
after the release is answered OKAY without effect. These two fail the check
that an ERROR write has no effect and an OKAY write takes effect, one for
each half. ``hresetn_registered`` delays the slave's reset by one ``hclk``
cycle, so the transfer in the first cycle after ``hresetn`` rises is missed
and the read returns stale data. It fails the check of the data after
``hresetn`` cuts a read, and ``ahb_reset`` catches it too. None of the four
needed a stronger test.

``apply_held_in_reset`` leaves the sequencer's apply strobe out of its
reset. When the internal reset starts in the apply cycle, the strobe is
held through the reset and the apply is taken at release, so the lane 0
gain reads 8210 instead of 8192. Only the apply trials fail on it, at the
trial at -4.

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

After the two-beat read bus (commit 54082e4) the draw changed again. Run M5
(``signoff run signoff/craterellus.toml --only
lock,design,bench,coverage,mutants -j 8``, 240 s for the mutants) caught 27
of 30 and 18 of 20, with 98.4% of lines and 97.5% of branches (run C2).
Survivors 7, 27, 95 and 99 are items 7, 28, 97 and 102 above. One is new:

=====  ================================================  ============================================
Item   Survivor                                          Finding
=====  ================================================  ============================================
18     lane 3's amplitude select stuck at 0 in bit 94    bit 30 of the low bin of ``am1``'s word is
       of the west chain                                 set only by 2^30 hits on one bin, which
                                                         takes a window of K = 30 or more (about
                                                         10^9 cycles); the bench's runs take 40 s in
                                                         all and may not reach inside the design, so
                                                         no test reaches it, and it stays a survivor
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

6 Interface review
==================

The Craterellus-TIC Interface Specification was read against the RTL of
commit 1e90bef (top, lane and common modules) for every case in which two
requests meet on one address or resource. Most cases were settled by
reading the code. The bus cases were also run in a short scratch bench
outside the repository (Verilator 5.046). It holds ``crt_ahb_slave``,
``crt_ahb_bridge``, ``crt_calib_regs`` and the top's reset synchronizers,
drives the apply strobe and the window count itself, and runs ``hclk`` and
``clk_smp`` at the bench's fixed ratio of 4.5. It prints the response, wait
states and data of each transfer and is not a check. The lanes, the
sequencer, the solver and the histogram engines were not simulated.

The cases and their results are listed in the following table. "Added"
means that the specification was silent and the RTL's behaviour was written
into it.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Case
     - Method
     - Result
   * - one bin hit in consecutive cycles, two bins of one word
       (three-deep word forwarding)
     - read
     - agrees
   * - last counts of a window and the sweep of their word (8 drain
       cycles, write 4 cycles after the request, count first on the write
       port)
     - read
     - agrees, added
   * - sweep read and zero write of one word
     - read
     - agrees
   * - AHB write to a coefficient before and in each apply cycle
     - simulated
     - agrees
   * - coefficient read in the second apply cycle
     - simulated
     - added, see item 2
   * - result and WINDOWS read in an apply
     - simulated
     - agrees
   * - HOLD written during the solve
     - read
     - agrees
   * - K, a step or XMIN written in a window, also in its first cycle
     - read
     - agrees
   * - readback of CTRL, the steps and XMIN in a window
     - read
     - added
   * - CTRL.EN cleared or set in a window or settle
     - read
     - agrees
   * - STATUS.PHASE and RUN between windows
     - read
     - idle cycle added, see item 3
   * - isolated and back-to-back transfers, read after write, write to a
       read-only register, ID
     - simulated
     - agrees, wait states added
   * - read side effects
     - read
     - none, added
   * - access during ``rst_n`` and access waiting when ``rst_n`` falls
     - simulated
     - see items 1 and 4
   * - write and ``rst_n`` during the clear pass
     - read
     - added
   * - ``hresetn`` of 2 cycles in each of the first 8 cycles of a read,
       then a read at once
     - simulated
     - agrees
   * - transfer while ``hresetn`` is low
     - simulated
     - added
   * - ``rst_n`` during a window and its apply
     - read
     - agrees

Four disagreements were found. In each the RTL's behaviour is the one a
user of the block can work with and the requirements allow, since an
access that the register file took before its reset was served while the
logic behind it was not yet in reset, so the interface specification was
corrected to it and the RTL was left as it is (sections 5.1, 6.2 and 7).
The testbench already accepts each of these behaviours.

1. Section 7 gives ERROR with no effect for an access waiting when ``rst_n``
   falls. The internal reset reaches the register file 3 ``clk_smp`` cycles
   after the pin (``craterellus`` lines 69 to 86), and an access whose
   request has reached it by then is acknowledged. The slave takes the
   acknowledge while its synchronized ``ready`` is still high
   (``crt_ahb_slave`` lines 108 to 116) and ends the transfer with OKAY.
   A read then returns the value from before the reset, which the bridge
   keeps (``crt_ahb_bridge`` lines 90 to 94), and a write takes effect
   until the reset clears it. In the scratch bench, ``rst_n`` falling 0 to
   5 ``clk_smp`` cycles after the address phase of a read gave ERROR, and 6
   to 18 cycles, with ``ahb_hreadyout`` still low, gave OKAY and the old
   value. The register always read its reset value after release. The
   ``reset_crossing`` run already accepts such an OKAY read (section 1.2).
2. Section 5.1 has all new coefficients and results take effect in one
   cycle. The results, WINDOWS and SOLVE_CYCLES are loaded at the end of the
   first apply cycle and the coefficients at the end of the second
   (``crt_calib_regs`` lines 211 to 217, 270 to 304 and 326 to 356). A
   STATUS read taken in the second cycle returned the new WINDOWS, and a
   GAIN read taken in that cycle the gain before the step.
   Section 5.4 gives the two cycles, and consecutive bus reads are too far
   apart to show the difference.
3. Section 6.2 has STATUS.RUN at 1 from the start of accumulate to the
   apply. RUN is 1 whenever PHASE is 2 to 6 (``crt_sequencer`` lines 192 to
   204), so it stays 1 through the 32 settle cycles after the apply and is 0
   for the one idle cycle before the next accumulate.
4. The row of section 7 for an access while the sample domain is in reset
   gives ERROR, but ID is answered OKAY with no wait state in reset
   (``crt_ahb_slave`` lines 83 to 94 and 146 to 147). Sections 3.2 and 6.1
   limit ERROR to accesses that need the sample domain and agree with the
   RTL.

Not checked: the timing of the held request and read data buses across the
clock crossing and their constraints, clock ratios other than 4.5, the full
top in simulation for these cases, ``test_mode`` and scan, the data path
arithmetic and the gate-level netlist. The testbench was not rerun, since
only documents changed.

Item 1 above was incomplete. Measured outside the repository over many
phases of the two clocks, a read waiting when ``rst_n`` falls ends with
ERROR for a fall 0 to 5 ``clk_smp`` cycles after its address phase and OKAY
from 6 on, and a write ends with ERROR up to 9 cycles and OKAY from 10 or 11
on, although the register file may already have performed it. The internal
reset returns the bridge's end of the handshake and the register file's
acknowledge to idle at the edge at which ``smp_ready`` falls, so an
acknowledge raised less than about one ``hclk`` cycle before that edge never
reaches the slave, which answers ERROR. The write's effect is cleared by the
same reset before any read can see it, so the RTL was kept and section 7 now
gives ERROR or OKAY for such an access.

A later reading found ten more places where the documents were silent, vague
or wrong, and they were corrected to the RTL: ``ddc_data`` while ``rst_n``
is low, READY from 155 ``clk_smp`` cycles after ``rst_n`` rises (the phase
table and the power-up sequence had 128), the sign of ``mu``, the Farrow
weights for T = 4, 5, 7 and 8, the first transfer after ``hresetn``,
``hclk`` stopped outside reset, ``CTRL.EN`` tested as a level at the end of
the clear pass, the block that an accumulate cycle counts, the wait states
(4 for a read, 5 for a write, 6 directly after another register access), and
a coefficient write in an apply cycle, which drops only that quantity's
step. The weight table was printed by the model's generator, whose
SystemVerilog output was compared with the RTL package and is identical. The
measurement of item 1 was not repeated for this record, and the testbench
was not rerun, since only documents changed.

Two of those corrections were not true in every case, and section 4.3 and
section 6.1 of the Interface Specification were corrected again. The weights'
sentence said the fit was taken over the interval from -0.5 to 0.5. The
exact fit over the interval, worked here with rational arithmetic, rounds
differently from the table in three entries (T = 6, order 3, i = 1; T = 7
and 8, order 2, i = 0), while the generator fits at 2,001 equally spaced
fractions, which is what the sentence now says; the table is unchanged. The
wait-state table gave 4 for a read one idle cycle after a sample-domain
register access, where the slave's state machine, as read, waits one cycle
in its ACK_LOW state and gives 5, and it could be read as giving 6 after an
``ID`` access, which raises no acknowledge. The table now names the previous
access: 6 and 6 directly after a sample-domain register access, 5 and 5 one
idle cycle after one, 4 and 5 otherwise. These figures come from reading
the RTL and were not measured in simulation; the testbench was not rerun,
since only documents and a model comment changed.

The middle row of that table was then widened. The wait depends on how long
ago the previous sample-domain register access ended, not on what the bus
did in between: one hclk cycle after it ends, its acknowledge has not yet
fallen (the slave's ACK_LOW state), whether that cycle is idle, an ``ID``
read or another slave's transfer without wait states, so a read there gets
5 wait states, not the 4 of the row "otherwise". A transfer of two cycles or
more in between (a decode ERROR, another slave's transfer with wait states)
leaves 4 for a read, as the table gives. The row now reads "one hclk cycle
after such an access ends (an idle cycle, an ``ID`` access or another
slave's transfer without wait states in between)": 5 and 5. This comes from
reading crt_ahb_slave's state machine (the acknowledge synchronizer still
high in the cycle after DONE) together with the sequence of the report
behind the correction; the sequence was not simulated for this record and
the testbench was not rerun, since only documents changed.
