.. ------------------------------------------------------------------
.. specification.rst
.. Micro-architecture, floorplan and clocking of the calibrator
.. ------------------------------------------------------------------

====================================
Craterellus-TIC Design Specification
====================================

1 Design overview
=================

Craterellus-TIC calibrates one eight-way time-interleaved 18 GS/s converter
in the background. In every 888.9 ps cycle of ``clk_smp`` it takes sixteen
12-bit samples, removes each sub-converter's offset and gain error, corrects
its sampling skew with a cubic Farrow fractional-delay filter, and passes the
result to the digital down-converter 17 cycles later. The corrected samples
are also binned into amplitude and crossing histograms. After each
accumulation window a solver compares every lane's mean, mean magnitude and
mean crossing difference with the eight-lane ensemble and steps that lane's
offset, gain and delay.

The block is built in ASAP7 and signed off at SS (0.63 V, 100 C) with 5% OCV,
and for hold also at FF. It has two levels. The lane partition holds the data
path and the histogram engines of one sub-converter and is hardened once and
placed eight times. The top holds the sample exchange between the lanes, the
32 histogram macros, the clock trunk with its regional gates, the window
sequencer, the solver and the AHB-Lite registers. The ports, registers and
arithmetic are defined in the Craterellus-TIC Interface Specification, and
this document describes how they are built.

The plan started from about 207,000 cells, about 24,000 per lane and 15,000
at the top. The first synthesis gave 23,880 cells per lane and about 46,600
at the top, about 237,000 in all (section 8.1). The estimate of 15,000 top
cells proved low, so the planned size of the top is 93,200 cells, twice its
first synthesis, in place of the 30,000 that was twice the estimate.

2 Levels, names and modes
=========================

The names in the following table are used alike in the RTL, the constraints,
the flow and the sign-off configuration, and do not change.

==============  ==============================================================
Item            Name
==============  ==============================================================
Top level       ``craterellus`` (``design.json``, ``signoff/craterellus.toml``)
Partition       ``lane`` (``designs/lane.json``, ``signoff/lane.toml``),
                instances ``u_lane_0`` to ``u_lane_7``, all R0
Modes           ``func``, ``shift``
Top clocks      ``clk_smp`` 888.9 ps and ``hclk`` 4.0 ns in ``func``,
                ``scan_clk`` 10.0 ns in ``shift``
Lane clocks     ``clk_dp`` and ``clk_acc``, 888.9 ps in ``func``, 10.0 ns in
                ``shift``
Resets          ``rst_n`` (sample domain) and ``hresetn`` (AHB domain), both
                active low
Bench figures   ``samples_per_cycle``, ``solve_cycles``, ``latency_cycles``,
                ``latency_spread_cycles``, ``uncounted_events``
==============  ==============================================================

Every SDC defines exactly these clocks, named after their ports. Regional gate
outputs get no clock of their own. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock in both modes.

The modules of the top level are listed in the following table.

=======================  ===============  ==========================================
Module                   Clock            Function
=======================  ===============  ==========================================
``lane``                 ``clk_dp``,      lane partition, eight instances
                         ``clk_acc``
``crt_exchange``         root             launch and capture banks of the exchange
``crt_output_bank``      common target,   ``ddc_data`` bank and ``prv`` bank
                         root
``crt_hist_mem``         ``clk_acc``      one histogram macro with its buffers
``crt_sequencer``        root             window phases, ``hist_mode``, gate enables
``crt_read_bus``         root             sweep read data to the solver
``crt_solver``           ``clk_sol``      sums, means, ensemble and steps
``crt_calib_regs``       root             every register except ``ID``, accumulators
``crt_ahb_bridge``       root             sample end of the handshake
``crt_ahb_slave``        ``hclk``         AHB-Lite slave and ``ID``
``crt_sync``             any              two-flop synchronizer without reset
``crt_clock_gate``       --               regional gate (ICG cell)
``crt_clock_mux``        --               scan clock mux
``crt_scan_gate``        --               scan input gate (AND cell)
=======================  ===============  ==========================================

"Root" is the ungated sample clock after the scan clock mux, balanced to the
common insertion target of section 7.3.

3 Data path
===========

3.1 Pipeline
------------

Every lane runs the same pipeline and the top adds the same three stages to
each, so the latency is equal on all lanes by construction. Stage s holds
input block t (the 16 samples on ``adc_data`` in cycle t) in cycle t + s up
to the window register. The window of block t needs the neighbours' samples
of block t + 1, which reach the ``xi`` register one cycle after those of
block t. The window register is therefore loaded at the end of cycle t + 9,
and from there on every stage holds block t one cycle later than its number.
The stages are listed in the following table.

========  =====  ============================  ============  ===========================================
Stage     Level  Register                      Holds block   Work
                                               t in cycle
========  =====  ============================  ============  ===========================================
1         lane   ``adc`` input                 t+1
2 to 4    lane   ``lane_correct``, per slot    t+2 to t+4    d = 4x - offset, gain product in two
                                                             stages, round and saturate to z
5         lane   ``xo`` output                 t+5           z of both slots
6         top    launch bank                   t+6           above the source lane
7         top    capture bank                  t+7           above each destination lane
8         lane   ``xi`` input                  t+8           the neighbours' z of block t, N(t)
9         lane   window (``lane_window``)      t+10          window of block t from N(t-1), N(t),
                                                             N(t+1) and the lane's own z
10, 11    lane   ``lane_farrow`` sub-filters   t+11, t+12    four constant-coefficient filters per
                                                             slot, giving c0 to c3
12 to 14  lane   ``lane_farrow`` Horner        t+13 to t+15  one multiply-add in ``mu`` per stage
15        lane   ``cor`` output                t+16          corrected sample y
16        top    ``ddc_data`` and ``prv``      t+17          corrected samples to the down-converter,
                 banks                                       and y of lane l-1 to lane l
17        lane   ``prv`` input                 t+18          previous sample for the crossings
========  =====  ============================  ============  ===========================================

``ddc_data`` shows block t in cycle t + 17, a latency of 17 cycles against
the specification's limit of 20. Every lane port is registered on the lane
side with no logic between the pin and the register. Data path registers have
no reset.

For the window the lane keeps ``xi`` delayed by one cycle, the slot-1 halves
of the neighbours at negative offsets delayed by two, and its own z delayed
from stage 5 to stage 9. The window register takes every position from these
by ``lane_id``, which is tied at the top, so the hardened lane is the same in
all eight places. For an offset d other than 0, with N the field of ``xi``
for that offset, the selection is given in the following table.

============  ==================  ==================
l + d         Slot 0 takes        Slot 1 takes
============  ==================  ==================
below 0       N(t-1), slot 1      N(t), slot 0
0 to 7        N(t), slot 0        N(t), slot 1
8 and above   N(t), slot 1        N(t+1), slot 0
============  ==================  ==================

The previous sample for the crossing histogram is also selected by
``lane_id``, at stage 17. Lane 0 takes ``prv`` slot 1 of the previous cycle for its slot 0
and ``prv`` slot 0 for its slot 1. Every other lane takes ``prv`` of the same
slot. The lane's own ``cor`` is delayed by two cycles to meet it.

3.2 Farrow window size
----------------------

The Farrow window T is the sizing parameter of the design, the parameter
``TAPS`` of ``lane``. It is planned at 6 and may be set from 4 to 8 by
editing its default. T sets the number of neighbours that each lane receives
and the length of the four sub-filters. The polynomial stays cubic and the
throughput is unchanged. The offsets and exchange widths for each value are
given in the following table, where the exchange pins are ``xo`` and ``xi``
together.

===  ==========  =======  =============
T    Offsets     xi bits  Exchange pins
===  ==========  =======  =============
4    -1 to 2     72       96
5    -2 to 2     96       120
6    -2 to 3     120      144
7    -3 to 3     144      168
8    -3 to 4     168      192
===  ==========  =======  =============

T is chosen by trial synthesis of the lane at the accepted values, taking the
one whose cell count comes nearest 24,000 cells per lane. The chosen value and
the cell counts are recorded in the run records.

At T = 6 the window wraps both ways across the full width. Lanes 0 and 1 take
samples of lanes 6 and 7, and lanes 5 to 7 take samples of lanes 0 to 2.

4 Histograms and memories
=========================

4.1 Macros
----------

Each sample slot of each lane has its own amplitude memory and its own
crossing memory, so every engine takes at most one update per cycle and
nothing stalls. The 32 macros stand at the top, four above each lane, and are
clocked by that lane's ``clk_acc`` on both ``rclk`` and ``wclk``. The macros
are listed in the following table.

====================  ======================  ========  =====  =============  =====  ===========
Memory                Macro                   Per lane  Words  Size (um)      Bins   Power while
                                                        x 64                         counting
====================  ======================  ========  =====  =============  =====  ===========
amplitude, slot 0, 1  ``fakeregfile_128x64``  2         128    8.36 x 33.60   256    1.8 mW
crossing, slot 0, 1   ``fakeregfile_64x64``   2         64     8.36 x 28.00   128    1.1 mW
====================  ======================  ========  =====  =============  =====  ===========

Every bin is 32 bits wide and each word holds two bins. All signal pins of
both macros lie on M4 along one long edge. The lane owns every macro pin
through its ``am0``, ``am1``, ``cm0`` and ``cm1`` ports. The top buffers
them, copies the 32-bit write data into both halves of the word, expands each
mask bit over its half, holds the read and write enables low while ``scan_en``
is high, and taps the read data for the solver.

The kit's behavioural model of these macros has the wrong port names, so the
project uses its own model with the pin names of the LEF. That model starts as
X and returns X when one address is read and written at the same edge. Its
``rdata`` changes only at an ``rclk`` edge with ``ren`` high, and a write,
to the held word or any other, leaves it unchanged, as is usual for a
two-port register file. The kit's Liberty has no arc from ``wclk`` to
``rdata``. The sweep relies on this hold (section 5.1). The kit's own model,
with its single clock, sets the output to X at an edge without a read, so
the hold is the project's assumption about the macro, and the integration
notes list it.

4.2 Read-modify-write engine
----------------------------

Each memory has its own engine (``lane_hist_engine``, ``ADDR_BITS`` 7 or 6)
on ``clk_acc``. The bin is computed combinationally from the stage-17
samples and loaded into E0. A request R whose word address is in E0 in cycle
c passes the registers of the following table.

========  ==========================================================  ======
Register  Contents                                                    Cycle
========  ==========================================================  ======
E0        ``raddr`` and ``ren`` outputs, the word address             c
E2        ``rdata`` input register, the word read from the macro      c+2
W1        ``waddr``, ``wen``, ``wdata``, ``wmask`` outputs, and the   c+3
          whole 64-bit word as the write leaves it
W2, W3    the two previous W1 entries (address, word, valid)          c+4,
                                                                      c+5
========  ==========================================================  ======

The macro reads R's word at the edge that ends cycle c and writes it at the
edge that ends cycle c + 3, so the read-to-write distance is three cycles. A
later request to the same word issued k cycles after R reads the old word for
k = 1 and 2. For k = 3 it reads at the same edge at which R writes, where the
macro returns X. From k = 4 on the macro holds the new word. Forwarding
therefore covers distances 1 to 3. When the later request reaches its
increment cycle, the requests one, two and three cycles older are in W1, W2
and W3.

The address matches against those three entries are computed a cycle ahead
and registered. The increment cycle then selects the newest matching word (W1
before W2 before W3 before E2), adds one to the half given by the bin's low
bit, and loads the result into W1. This 32-bit increment behind a 4:1 select
is the one-cycle loop at 888.9 ps. The write is masked to the changed half.
Because whole words are forwarded, both bins of a word stay correct when they
are hit in turn at any distance.

The lane registers ``hist_mode`` as ``mode_q``. A sample pair at the inputs of
``lane_hist`` in a cycle with ``mode_q`` = 1 is counted, so 2^K cycles of
count mode count exactly 2^K blocks.

4.3 Modes, sweep and clear
--------------------------

The engine's action in each ``hist_mode`` is given in the following table.

=========  =====  ===========================================================
hist_mode  Name   Action
=========  =====  ===========================================================
0          idle   no new request, requests in flight complete
1          count  one request per sample and per crossing
2          sweep  read word ``hist_addr``, write 0 to it with both mask bits
                  in the next cycle
3          clear  write 0 to word ``hist_addr`` with both mask bits, no read
=========  =====  ===========================================================

The crossing memories act only when ``hist_addr[6]`` is 0. A clear pass steps
``hist_addr`` through all 128 words in every lane at once.

4.4 Unknown values
------------------

Memory contents are unknown at power-up, and a read that meets a write at the
same edge returns X. The following rules keep X and stale counts out of every
window.

* The engine never uses ``rdata`` from a cycle that did not follow a read.
  The sweep's read bus takes a word in the two cycles after its read, with
  no read of that memory in between.
* No read relies on the macro at the distance where it meets a write, since
  forwarding covers distance 3.
* A clear pass runs after every release of ``rst_n``, before the first window.
* A window cut by ``rst_n`` is discarded without an apply, and the clear pass
  follows.
* In the sweep, each lane's gate stays open until its last clear has been
  written.
* Macro enables are held low while ``scan_en`` is high, so scan shift with
  every gate forced on writes nothing.
* K is at most 31, so a 32-bit bin cannot wrap within one window.

5 Window sequencer and solver
=============================

5.1 Phases
----------

``crt_sequencer`` runs on the root clock. It steps through the phases of the
following table, running windows back to back while ``CTRL.EN`` is set. It drives ``hist_mode`` for each lane
and ``hist_addr`` from one register copy per lane, and sends the enables of the nine regional gates
one cycle before they must take effect.

==========  =====  =============================  ====================  ====================================
Phase       PHASE  Clocks enabled                 Cycles                Work
==========  =====  =============================  ====================  ====================================
reset       --     every ``clk_acc``,             while ``rst_n`` is    every register sees its reset
                   ``clk_sol``                    low, and 3 after
clear       0      every ``clk_acc``,             8, 128 and a flush    the lanes leave reset, then every
                   ``clk_sol``                    of 16                 word of the 32 macros is zeroed
idle        1      none                           until ``CTRL.EN``
accumulate  2      every ``clk_acc``              2^K                   every sample and crossing counted
drain       3      every ``clk_acc``              8                     last counts written
sweep       4      ``clk_acc`` of the lane        8 x 256 and a flush   lanes in turn, four memories at one
                   being read, ``clk_sol``        of 16                 word every second cycle, each word
                                                                        cleared
solve       5      ``clk_sol``                    at most 1,500         sums, means, ensemble and steps
apply       6      ``clk_sol``                    1, then 32 to settle  coefficients and results loaded
==========  =====  =============================  ====================  ====================================

The 32 cycles after the apply let the new coefficients pass through the
lanes and their neighbours' windows before the next window counts, so a
window never mixes two sets of coefficients.

In the sweep the read data travels to the solver on a pipelined bus of fixed
latency along the band (``crt_read_bus``), with the lane and word of each
word tagged by the sequencer. The sequencer issues a sweep word to the swept
lane every second cycle and idle in between. The macros hold their read data
while no read is issued, so each word stays at the macro outputs for two
cycles, and the bus carries it in two beats of 128 bits: the two amplitude
words in the first and the two crossing words in the second. Each half of
the bus is a chain that starts at the die's edge and passes its four lanes
towards the middle. Each lane ORs its gated beat into the chain above its
own macros, and a register at the end of each half feeds the solver's OR of
the two. The solver's registers take the amplitude beat and then the
crossing beat, and present the whole word in the cycle after the second.
The chain's links are kept through synthesis, so the bus is 128 wires wide
at every point of the band, half of the 256 that a word per cycle needs.

Lane l's slot in the sweep is the 256 cycles from S(l) = 256 l, counted
from the first sweep cycle, and its words are issued in the even cycles of
the slot. Its regional gate is enabled from S(l) - 4 to S(l) + 271, so two
``clk_acc`` branches are on for 20 cycles around each change of lane. The
last clear of the slot has landed and the engine is idle well before the
gate closes. A word issued in cycle s reaches the macro outputs in cycle
s + 3, its beats are registered at the ends of the two halves in s + 4
and s + 5, and the solver's registers present it with its valid in s + 6.
The 16 cycles of flush after the last slot let the last word reach the
solver's sums before ``solve_start``, and STATUS.PHASE shows the sweep for
2,064 cycles.

5.2 Solve time
--------------

The specification allows 4,096 cycles from the last accumulated cycle to the
apply. The budget is given in the following table.

======  ======================  ===========================================
Part    Cycles                  Basis
======  ======================  ===========================================
drain   a few                   engine pipeline behind the last count
sweep   2,064                   8 lanes of 128 words, two cycles each,
                                and 16 of flush
solve   at most 1,500           the solver's own limit from ``solve_start``
apply   1
Total   about 3,570 at most     against 4,096
======  ======================  ===========================================

The sweep at one word every second cycle costs 1,024 cycles more than one
word per cycle would, and the total stays inside the limit. The solver is
planned to finish well inside its own limit, which brings sweep and solve
together to about 2,300 cycles. ``SOLVE_CYCLES`` shows the figure of every
window.

5.3 Solver
----------

``crt_solver`` runs on ``clk_sol``. It accumulates each lane's sums as the
words arrive and clears them at word 0 of every lane. The sample count is a
power of two, so the amplitude comparisons need no division. ``XMEAN`` needs
one, which a serial divider provides. The ensemble comparison and the steps
follow the Craterellus-TIC Interface Specification, section 5.3. The HOLD bits
are sampled at ``solve_start``, and the deltas and results stay stable from
``solve_done`` to the next solve.

At the apply ``crt_calib_regs`` adds each delta to its accumulator with
saturation. A coefficient whose HOLD bit is set at the load gets no step.
Nor does one that receives a remote write in either apply cycle, and the
write wins. The lane's other coefficients step.

6 Registers and AHB slave
=========================

The AHB-Lite slave ``crt_ahb_slave`` (32-bit, without HBURST or HPROT) sits at
the east end over lane 7 on ``hclk``. ``hresetn`` is its synchronous reset and
is timed as an ordinary ``hclk`` input, so a transfer whose address phase is
sampled at the first ``hclk`` edge that samples ``hresetn`` high is captured.
Only ``ID`` is held in the AHB domain. Every other register, settings
included, lives in ``crt_calib_regs`` in the sample domain and is reached
through a four-phase request and acknowledge handshake with held address and
data. The crossing signals are listed in the following table.

=================  ==================  ====================  ======================================
Signal             From, to            Synchronized in       Use
=================  ==================  ====================  ======================================
``req``            slave, bridge       bridge                level, four-phase
``req_write``,     slave, bridge       --                    held while ``req`` is high
``req_addr``,
``req_wdata``
``ack``            bridge, slave       slave                 level, four-phase
``ack_rdata``      bridge, slave       --                    held while ``ack`` is high
``smp_ready``      regs, slave         slave                 0 while ``rst_n`` is low, ERROR then
``hresetn_sync``   top, bridge         top                   resets the bridge's end
=================  ==================  ====================  ======================================

Inside the sample domain the bridge passes a one-cycle ``ra_req`` to
``crt_calib_regs``, which registers the access before decoding it and
answers with ``ra_ack`` three cycles later, after a read that selects each
lane's field first and the lane second. Each lane's registers have their own
copy of the registered lane match and field index, taken in the same cycle
as the address, so their read select and write enables do not start from
one register across the band. The apply of new coefficients takes
two cycles in the register file, the sum and limit first and the load
second.

Keeping the settings in the sample domain fixes what each reset alone does.
``rst_n`` alone returns every readable setting, coefficient and result to its
reset value, so no register can show a setting that the calibrator no longer
uses. ``hresetn`` alone resets the slave and both ends of the handshake.
Settings, coefficients, results and the window in progress are kept, and the
window runs through its full sweep to its apply. A window thus ends only by
its full sweep or by ``rst_n``, and a clear pass always follows ``rst_n``.

Note that the bridge leaves reset within three ``clk_smp`` cycles of the rise
of ``hresetn``. A request from that first transfer needs at least one
``hclk`` cycle and the bridge's synchronizer to arrive, so it always finds
the bridge out of reset.

K, the step sizes and ``XMIN`` are latched at the start of accumulate, K by the
sequencer and the others by ``crt_calib_regs``, so the sequencer and the solver
work on the same values for the whole window. A write to ``GAIN``, ``OFFSET``
or ``MU`` loads the accumulator when it lands. With HOLD set it is a hold that
wins over every apply until a later write releases it.

7 Clocks and resets
===================

7.1 Clocks
----------

The clocks and their sources are listed in the following table.

============  ================================  ==========  ==========  ======================================
Clock         Source                            func        shift       Drives
============  ================================  ==========  ==========  ======================================
``clk_smp``   converter divider, southwest      888.9 ps    replaced    trunk of the sample domain
              corner pin
``clk_dp``    matched buffer at each lane tap   888.9 ps    10.0 ns     lane data path, ungated
``clk_acc``   regional gate at each lane tap    888.9 ps    10.0 ns     lane binning and its four macros
``clk_sol``   regional gate in the middle       888.9 ps    10.0 ns     solver
``hclk``      fabric, east edge                 4.0 ns      replaced    AHB slave, on its own local tree
``scan_clk``  west edge pin                     --          10.0 ns     every clock in shift
============  ================================  ==========  ==========  ======================================

In shift, ``scan_clk`` replaces ``clk_smp`` and ``hclk`` behind their muxes.
``clk_dp`` and ``clk_acc`` come from one source, and paths between them are
timed both ways. ``hclk`` is asynchronous to ``clk_smp``.

7.2 Trunk and regional gates
----------------------------

``clk_smp`` enters at the southwest corner and passes ``crt_clock_mux``,
which selects ``scan_clk`` when ``test_mode`` is high. A balanced trunk climbs
to the band, runs east to the middle of the die and ends in a three-level
H-tree with one tap above each lane, about 590 um from the pin to the farthest tap on the measured die.
The trunk is built by script from placed buffers on one row at the foot of
the slab, and the global router keeps every clock net that drives no
register pin on M6 and M7. On that row M6 is nearly full with the band's
buses, and the global route's congestion rounds drew the trunk and H-tree
nets up to three times as long as their pins' spread (run K26), so the flow
draws their routes and guides again as one M6 run along the row, with a
via stack from each pin, and the detailed route makes room for them. The
trunk and H-tree nets route at the plain width and spacing. A rule of 160 nm wires 96 nm from their neighbours, the next legal
width, would give a fifth of the plain wire's resistance and take about two
thirds of the coupling to the band's buses away. It takes about five M6
tracks, though, and over the macros M6 has seven to a global-route cell, so
the global route of the band ran out its rounds with overflow and then
dropped the rule net by net, starting its rounds again each time (runs K19
and K24). At the plain rule more than half of the trunk's capacitance is
coupling, and with it counted twice the latest sink moved from 584.9 to
686.4 ps in run K15b (design review, R6-1 and R7-2), which stays open. The tree builder builds
only the leaf nets below the taps. ``hclk`` has its own local tree behind a second
mux. When ``test_mode`` is high that mux takes the sample root, tapped from
the east H-tree branch, so that in shift the ``hclk`` registers are clocked
about as late as the sample registers and the paths between the two domains
hold.

At each tap the top places the lane's regional gate, which drives ``clk_acc``
to the lane's port and to its four macros, and a buffer matched to the gate,
which drives ``clk_dp``. The solver's gate for ``clk_sol`` hangs off the trunk
in the middle. The nine gates are ``ICGx*_ASAP7_75t_*`` cells behind
``crt_clock_gate``, placed by script and marked dont_touch, so none is cloned
into a partition. Their test enable is ``scan_en``, which forces every gate on
in shift. Each enable comes from a register placed beside its gate on the same
tap, and the sequencer sends it one cycle early so that it meets setup at the
gate. The enable registers reset to 1, so every gated register sees its
synchronous reset and the clear pass runs with every gate open.

7.3 Balancing
-------------

Every sink of the sample domain is balanced to one insertion target. This
covers the lane registers on both branches, the 32 macros, the top's exchange
banks, ``prv`` bank, enable and reset registers, ``crt_calib_regs``, the
sequencer and the solver. Top and lane registers then face each other without
skew at the boundary, and the exchange and coefficient ports need no hold
repair. The lane's flow builds ``clk_dp`` first, because it must reach the
input registers at the south edge about 146 um from the port. It then builds
``clk_acc`` behind a placed delay, so that the mean latencies of the two
branches match within about 10 ps. The top sets the clock delay of its own
registers and macros from each lane's measured latency.

The port budgets of ``adc_data`` and ``ddc_data`` count from the mean clock
arrival at the registers on those ports, which is how the chip's clock tree
is balanced to the block (the integration notes publish that arrival). The
insertion delay therefore cancels out of both budgets. At the output, the
``ddc_data`` bank launches at the mean arrival and has 888.9 - 400 - 27 =
461.9 ps, less the 5% derates, for its clock-to-output delay, the port buffer
and the wire to the north edge. At the input, the 0 ps minimum delay meets the
lane's input registers at their own arrival, so hold needs only the port
buffer and the 8 ps uncertainty. Clocking the ``ddc_data`` bank from an early
branch would move it away from the mean of the port registers and fail the
sign-off's port skew check, so every port register stays on the common
target. The ``ddc_data`` and ``prv`` banks are still separate registers, so
the two loads can be placed and buffered apart.

The specification's limits are 600 ps of insertion from the ``clk_smp`` pin
to every flop and macro clock pin, gated branches included, and 100 ps of skew
across each lane and its four macros, with ``clk_dp`` and ``clk_acc``
together.

7.4 Insertion budget
--------------------

The insertion budget at SS is given in the following table. It was set
before the first tree, on the plan's die, and is kept as the budget. The
measured tree, on the larger die, is in the runs record of the top's back
end.

=========================================  ===========
Segment                                    Budget (ps)
=========================================  ===========
mux and root buffer                        40
trunk and H-tree to a tap, about 590 um    250
regional gate, matched or branch buffer    40
lane's internal tree                       160
Total, against the limit of 600            490
=========================================  ===========

7.5 Reset distribution
----------------------

``rst_n`` is asynchronous at the pin and reaches only ``crt_sync``. One
register later, ``rst_top_n`` resets every sample-domain module of the top.
The register file and the solver with its read bus take their reset from
copies of that register on the same stage (``rst_regs_n`` and
``rst_solver_n``), which synthesis keeps apart so that each stands beside
its own loads.
The lanes receive it through two more registers, and each lane registers it
once more on ``clk_dp`` (``rst_q_n``), which resets the lane's control
registers in both of its clock domains. The minimum length of 32 cycles given
in the Craterellus-TIC Interface Specification, section 3.2, covers these
stages, the enable registers, one edge of every gated register, and three
``hclk`` cycles for the slave to see ``smp_ready`` fall. ``hresetn`` is the
synchronous reset of the ``hclk`` domain, and its synchronized copy
``hresetn_sync`` resets the bridge.

The lanes leave reset three cycles after the sequencer, so the sequencer
waits eight cycles in phase 0 before the clear pass issues its first word,
and no clear command reaches a lane that is still held. Phase 0 then lasts
for the 128 words and a flush of 16 cycles (section 5.1).

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of 2.5:1 at the two utilization targets, 58% in
the lanes and 52% at the top. The die area follows from the final cell areas
of runs L8 (lane) and K15 (top), and its width from the area and the aspect
ratio. The lanes fill the width, so the lane core is as wide as eight lanes
and their channels allow and as tall as its area needs. The band takes the
height that the top's utilization gives. The flow computes these figures from
the synthesized netlists, as in the following table, so the outline follows
the netlist of each run. The planned size of 93,200 top cells is the
sign-off's size limit, twice the first synthesis, and not the floorplan's
basis.

=========================  ===================================================  ===================
Quantity                   Derivation                                           Value
=========================  ===================================================  ===================
Die area                   8 lanes + band + strip at the targets (runs L8,      at most 90,300 um2
                           K15), 4 um channels
Die width at 2.5:1         sqrt(90,300 x 2.5)                                   475 um
Lane die width             (475 - 35.8 of channels and end gaps) / 8            54.9 um
Lane core width            54.9 - 2 x 1.08 margin, on whole sites               52.704 um
Lane core area             scan cell area x 1.11 for repair and the tree        6,432 um2
                           (10.8% in run L8), taps, at 58%
Lane core height           area / width, on whole row pairs                     122.04 um
Lane die                   52.704 + 2.16 by 122.04 + 2.16                       54.864 x 124.200 um
Lane pitch and origin      54.864 + 4 channel and 4, on the 0.432 um grid       58.752, 3.888 um
Die width                  2 x 3.888 + 7 x 58.752 + 54.864                      473.9 um
Port strip                 port buffers, lane origin on the 2.16 um grid        4.32 um
Top cells placed           scan cell area x 1.12 (11.7% in run K15)             about 8,040 um2
Macros                     16 x 280.9 + 16 x 234.1                              8,240 um2
Band                       (cells + macros + taps) / 0.52 / 473.9 - 4.32,       about 61.6 um
                           the die on whole row pairs, rounded down
Die height                 4.32 strip + 124.2 lane row + band                   about 190 um
Aspect ratio               473.9 / 190                                          about 2.49:1
=========================  ===================================================  ===================

Lane utilization is the lane's cell area, taps included, over its core. Top
utilization is the top's cell and macro area over the area that the top can
place in, which is the die less the lane row. Both are measured on the final
databases by the project's floorplan check, which also holds the die to 2.4
to 2.6:1 and to the die-area limit.

8.2 Placement
-------------

The lanes stand in a row along the south edge, lane 0 at the west end and lane
7 at the east end, each with a 1 um halo. Lane l stands under its own pins
``adc_data[24l+23:24l]`` and ``ddc_data[24l+23:24l]``, so data flows from
south to north in every lane. The lane origins lie on the 0.432 um grid of the
sites and of the M3 and M5 tracks, and on the 2.16 um grid of the rows and M4
tracks, so every copy of the one abstract meets the top's tracks in the same
phase. A 4.32 um strip of top rows along the south edge holds the
``adc_data`` port buffers. The channels between the lanes are 3.9 um wide
(the specification allows 12 um) and carry routing only, under a placement
blockage.

The band runs over the full width above the lanes. Its macros line the north
edge of the die, each lane's four above it in two mirrored pairs with a 1 um
halo, the pin edges of each pair facing a shared 3 um channel. Each pair is
centred over the lane pins of its two memories. Below the macros lies a slab
of rows over the full width, about 24 um tall, and rows also fill the spaces
between the pairs (about 9 um inside a lane and 10 um across a channel) and
the 5.6 um under each 64x64 macro. Row pieces narrower than 6 um are dropped,
since they could miss the M7 straps of one net. The lane's exchange banks,
output and ``prv`` banks, tap and regional gate sit in the slab above the
lane. The sequencer and the solver spread over lanes 2 to 5, the AHB slave
sits at the east end and the clock and scan muxes at the west end.

About 670 bits run along the band at its middle: the exchange, the 128-bit
sweep read bus, the previous-lane wraps and the coefficients. The slab
carries about 500 horizontal tracks on M4 and, with the grid's M6 straps,
about 320 on M6 in its 24 um, with M2 mostly taken by the cells. M6 over
the macros adds about 470 tracks in their 35.6 um. The macros block M1 to
M4 only, and the grid keeps M5 and M6 over them free apart from its straps
and the stacks onto their supply bars, so the global route takes the long
buses over the macros on M6 where the slab is full. The trunk and the
H-tree run in the slab on M6 and M7. The lanes route on M1 to M6 and the
top on M1 to M7.

The lane's own wiring takes about 1% of its M6 tracks (run L13), and M6
carries its supply straps. Its abstract therefore blocks M1 to M5 over the
whole outline but gives M6 as the shapes that the lane really holds, which
cover 16.9% of the lane's area on that layer. Over the lane row the top so
gains about 1,600 horizontal M6 tracks between the lane's straps. The
global route uses little of them for the band's buses (about 3,000 um of
its 208,000 um of M6 in run K24). Still, on run K21's placement, with
the lanes' M6 left unblocked, the overflow after two rounds of the global
route fell from 16,154 to 9,407,
which the few wires over the lanes alone do not explain. Where the rest of
the gain arises was not measured.

Any net longer than 120 um gets repeaters before routing. At the mean signal
RC of the kit (32 ohm and 0.173 fF per um) a 120 um wire has an Elmore delay
of 40 ps, 4.5% of the period, and a BUFx4 at SS drives it with about 125 ps
of slew. A register that drives several lanes across the band has one copy
per lane, placed at that lane (the sweep word address ``hist_addr``, the
lane resets and the capture banks).

Repair after the first global route works on an estimate whose layer
values are fitted to an extraction of a routed top: each layer's
capacitance is 0.90 to 1.38 times the kit's value and the via resistance
1.19 times, which reads the first route 114 ps slower than the kit's
values do. Every net is then routed again on the legal placement. With
the 256-bit read bus that full route drew untouched nets and the
solver's clock round the congested cells over the macros, and the route
of only the changed nets kept the timing but left the detailed route
converging slowly. The two-beat bus leaves the band without congestion,
so the full route keeps the timing within a few tens of picoseconds and
its detailed route converges.

8.3 Lane pin plan
-----------------

The lane's pins at T = 6 are placed as in the following table.

================  ==============================================  ====  =========
Edge              Ports                                           Pins  Layers
================  ==============================================  ====  =========
north             ``am0``, ``am1``, ``cm0``, ``cm1``              452   M3, M5
north             ``xo``, ``xi``                                  144   M3, M5
north             ``cor``, ``prv``                                48    M3, M5
north             ``clk_dp``, ``clk_acc``                         2
south             ``adc``                                         24
upper west and    ``gain``, ``offset``, ``mu``, ``lane_id``,      54
east              ``hist_mode``, ``hist_addr``, ``rst_n``,
                  ``scan_en``, ``scan_in``, ``scan_out``
================  ==============================================  ====  =========

Every north pin opens into the slab, so no pin lies in a macro's shadow. The
macro buses run about 26 to 58 um from the lane's edge to the macro pins. The
macros are mirrored in y, so the clock, enable, address and write-mask pins
are the nearest and the read data the farthest, which stays inside the 60 ps
that the read data's budget leaves for the top's wire (section 11).

9 Power
=======

The grids of the two levels are given in the following table. The
specification's static drop limit of 3% per rail is shared between the levels,
since their drops add.

=====  ==================================  ======================  ==========
Level  Grid                                Supply pins             Drop limit
=====  ==================================  ======================  ==========
lane   M1 and M2 rails, M5 and M6 straps   M6                      1.0%
top    M1 and M2 rails in its own rows,    bump points on M9,      2.0%
       M5 and M6 straps as in the lane,    50 um pitch
       M7 straps onto the macros' M4
       bars, mesh on M7, M8 and M9
=====  ==================================  ======================  ==========

The top's rails reach M7 as the lane's do, through M5 straps and horizontal
M6 straps 5.4 um apart. A stack from every rail straight to M7 would leave
an M6 pad at each rail under each M7 strap, and a horizontal M6 wire passes
such a column in only 20 of every 32 row gaps, so M6 over the rows would
carry about 2.3 tracks per um instead of 15.6 (design review, R7-1). The M6
straps take about 15% of the layer, and the rest is free for the buses along
the band and for the trunk. The cuts from M6 to M7 stand 0.34 um by 0.08 um
apart, since the default V6 arrays break the 45 nm cut spacing. The stacks
onto the macros' bars take a cut every 80 nm.

Only the bump points are given to the drop analysis as supplies. The
macros draw 1.8 mW (128x64) and 1.1 mW (64x64) while accumulating, 46.4 mW for
all 32. The kit's macro Liberty carries about 6 mW of its own per macro, so
the power and drop runs read a copy made at build time without its power
tables and add the specification's figures per instance.

10 Test
=======

Scan is full, with the chains of the following table.

=======  =========================  ==============  ======
Level    Chain                      Clock           Chains
=======  =========================  ==============  ======
lane     data path                  ``clk_dp``      8
lane     binning                    ``clk_acc``     8
top      sample domain              root, gated     1
top      AHB domain                 ``hclk``        1
=======  =========================  ==============  ======

The 18 chains use ``scan_in[17:0]`` and ``scan_out[17:0]`` on the west edge.
Each scan port passes an AND gate with ``scan_en`` beside its pin, so that no
scan port carries a path in functional mode. The 16 gates into the lanes'
``scan_in`` pins are ``crt_scan_gate`` cells in the RTL, and the flow adds
the gates of the top's own chains and of every ``scan_out`` as it stitches.
``test_mode`` selects ``scan_clk`` for every clock, and ``scan_en`` shifts,
forces every regional gate on and holds the macro enables low. Lockup latches
go where a chain changes clock branch, and no chain ends on the first stage of
a synchronizer.

The scan flops of ASAP7 have no asynchronous reset. Every register therefore
has a synchronous reset or none, ``rst_n`` reaches only its synchronizer, and
``hresetn`` is a synchronous input of the ``hclk`` domain.

11 Timing budgets across the boundary
=====================================

Every lane port is registered on the lane side, with no logic between the pin
and the register other than buffers that the flow adds. Each budget is taken
from the mean clock edge at the lane's own registers, since the top's
registers and macros on the other side of each crossing are balanced to the
same insertion. The outside part of every register crossing is 400 ps, which
leaves the lane 888.9 - 400 - 27 = 461.9 ps, more than the top needs for a
register's clock-to-output and a buffered route across the slab. The exchange
hop from the launch bank to the capture bank lies wholly in the top and gets a
full cycle. The lane's port budgets are given in the following table.

====================================  ====================  ==========  ==========  ==========================================
Ports                                 Other side            Input (ps)  Output      Note
                                                                        (ps)
====================================  ====================  ==========  ==========  ==========================================
``xo``, ``cor``                       top bank in the                   400
                                      column
``xi``, ``prv``                       top bank in the       400
                                      column
``gain``, ``offset``, ``mu``          ``crt_calib_regs``    400
``hist_mode``, ``hist_addr``          sequencer             400
``rst_n``                             reset register        400
``*_raddr``, ``*_ren``, ``*_waddr``,  macro pins                        400, min    macro setup and hold 50 ps, 55 ps with
``*_wen``, ``*_wdata``, ``*_wmask``                                     -55         the derate, hold padded in the lane
``*_rdata``                           macro                 300                     access 218 ps, 240 ps with the derate,
                                                                                    60 ps for the top's wire to the lane
``adc``                               port strip            400                     see below
====================================  ====================  ==========  ==========  ==========================================

Minimum delays are 0 ps except on the macro-bus outputs. The macros have only a
typical view, so their arcs are derated by 10% and every figure that rests on
them is an estimate.

The converter's input delay of 355 ps counts from the mean clock arrival at
the lanes' input registers. The top adds only the port buffer and the short
wire across the port strip, so the lane's 400 ps budget on ``adc`` covers it
with about 40 ps to spare. The minimum delay of 0 ps meets the input registers
at their own clock arrival, so hold at stage 1 needs only the port buffer and
the 8 ps uncertainty.

12 Threshold voltage
====================

LVT is the base flavour for flops, the clock tree and most logic. RVT may be
used where slack allows. SLVT is kept for timing repair and must stay at or
below 28% of the cells at each level, as counted by the project's own script.
