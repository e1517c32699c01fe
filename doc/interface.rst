.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour seen from outside
.. ------------------------------------------------------------------

=======================================
Craterellus-TIC Interface Specification
=======================================

1 Overview
==========

Craterellus-TIC takes the sixteen 12-bit samples that an eight-way
time-interleaved converter delivers in each cycle of ``clk_smp``, removes
each sub-converter's offset, gain error and sampling skew, and passes the
corrected samples on to the digital down-converter. Calibration runs in the
background in repeated accumulation windows. The corrected stream never
stalls and has a fixed latency.

Everything that verification needs at the ports and registers is stated in
this document. The arithmetic is also given as a bit-exact Python model,
which follows this text.

2 Ports
=======

2.1 Top level
-------------

The top-level ports of ``craterellus`` are listed in the following table.
Every input and output of the sample domain is synchronous to the rising
edge of ``clk_smp``, and every ``ahb_*`` port to the rising edge of ``hclk``.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
``clk_smp``        in     1      sample clock, 1.125 GHz
``rst_n``          in     1      sample-domain reset, active low, asynchronous at the pin
``hclk``           in     1      AHB clock, 250 MHz, asynchronous to ``clk_smp``
``hresetn``        in     1      AHB reset, active low, synchronous to ``hclk``
``adc_data``       in     192    converter samples, 16 x 12 bits
``ddc_data``       out    192    corrected samples, 16 x 12 bits
``ahb_hsel``       in     1      AHB-Lite slave select
``ahb_haddr``      in     12     byte address
``ahb_htrans``     in     2      transfer type
``ahb_hwrite``     in     1      1 for a write
``ahb_hsize``      in     3      transfer size, only 2 (word) is accepted
``ahb_hwdata``     in     32     write data
``ahb_hready``     in     1      bus ready
``ahb_hreadyout``  out    1      slave ready
``ahb_hresp``      out    1      0 OKAY, 1 ERROR
``ahb_hrdata``     out    32     read data
``scan_clk``       in     1      scan shift clock, 100 MHz
``test_mode``      in     1      1 selects ``scan_clk`` for every clock
``scan_en``        in     1      scan shift enable, also forces every clock gate on
``scan_in``        in     18     scan chain inputs
``scan_out``       out    18     scan chain outputs
=================  =====  =====  ==========================================

``test_mode`` and ``scan_en`` are 0 in functional operation. In the RTL the
scan chains are not yet stitched and ``scan_out`` is tied low.

2.2 Sample order
----------------

Full-rate sample n = 16t + j (j = 0 to 15) is on ``adc_data`` in cycle t.
Lane l (0 to 7) owns j = l in slot 0 and j = l + 8 in slot 1. Both buses are
lane-major, as the following table shows for lane l.

===========================  ============================
Bits                         Sample
===========================  ============================
``adc_data[24l+11:24l]``     n = 16t + l, slot 0 of lane l
``adc_data[24l+23:24l+12]``  n = 16t + l + 8, slot 1 of lane l
===========================  ============================

``ddc_data`` uses the same bit positions for the corrected samples. Every
sample is 12-bit two's complement.

2.3 Lane partition
------------------

The lane partition ``lane`` is hardened once and placed eight times as
``u_lane_0`` to ``u_lane_7``. Its ports are listed below, with T the Farrow
window (section 4.3). Every port is registered inside the lane, with no
logic between the pin and the register.

==================  =====  ==========  ======================================================
Port                Dir    Width       Function
==================  =====  ==========  ======================================================
``clk_dp``          in     1           ungated branch of ``clk_smp``
``clk_acc``         in     1           gated branch of ``clk_smp`` for binning
``rst_n``           in     1           synchronous reset, active low, timed on ``clk_dp``
``lane_id``         in     3           lane index, tied at the top
``adc``             in     24          the lane's two converter samples
``gain``            in     14          gain, unsigned, 2^13 is 1.0
``offset``          in     12          offset, signed, in quarter LSB
``mu``              in     10          sampling-time shift, signed, 2^10 is one sample,
                                       positive takes each sample later (section 4.3)
``xo``              out    24          the lane's gain-corrected samples for the other lanes
``xi``              in     24(T-1)     the other lanes' ``xo`` in window order
``cor``             out    24          corrected samples
``prv``             in     24          corrected samples of lane l-1 (lane 7 for lane 0)
``hist_mode``       in     2           0 idle, 1 count, 2 sweep, 3 clear
``hist_addr``       in     7           word address for sweep and clear
``am0_*, am1_*``    --     114 each    amplitude memory ports, slot 0 and 1
``cm0_*, cm1_*``    --     112 each    crossing memory ports, slot 0 and 1
``scan_en``         in     1           scan shift enable
``scan_in``         in     2           chain inputs, ``clk_dp`` chain and ``clk_acc`` chain
``scan_out``        out    2           chain outputs, tied low in the RTL
==================  =====  ==========  ======================================================

The memory ports of each group are ``raddr``, ``ren``, ``waddr``, ``wen``,
``wdata`` (32 bits), ``wmask`` (2 bits) as outputs and ``rdata`` (64 bits)
as input. Addresses are 7 bits for the amplitude memories and 6 bits for the
crossing memories. ``wmask[0]`` selects the low 32-bit bin of the word and
``wmask[1]`` the high one. The top copies ``wdata`` into both halves.

``xi`` carries, for each offset d of the window other than 0 in ascending
order, the ``xo`` of lane (l + d) mod 8 from the same cycle. At T = 6 the
offsets are -2, -1, 1, 2 and 3, so ``xi[23:0]`` is lane l-2 and
``xi[119:96]`` is lane l+3.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_smp`` runs at 1.125 GHz (888.9 ps) and ``hclk`` at 250 MHz. They are
asynchronous. Every clock runs during reset. Outside reset, ``hclk`` may
stop, also during a transfer, which completes when it runs again. With
``test_mode`` high, both are replaced by ``scan_clk``.

3.2 Sample-domain reset
-----------------------

``rst_n`` must be held low for at least 32 cycles of ``clk_smp``. This
covers its two-stage synchronizer, two distribution stages to the lanes, the
reset of the clock-gate enable registers (which open every gate), one edge
of every gated register, and three ``hclk`` cycles for the AHB side to see
the sample domain in reset.

A reset of the sample domain alone does the following.

* Every setting, coefficient and result of the sample domain returns to its
  reset value (section 5). A read after the reset shows those values.
* The window in progress is discarded without an apply.
* After release, a clear pass writes zero to every word of all 32 memories.
  ``STATUS.READY`` is 1 from 155 ``clk_smp`` cycles after ``rst_n`` rises:
  3 to leave reset, 8 for the lanes, 128 words and a flush of 16. Until then
  ``STATUS.PHASE`` and ``STATUS.READY`` read 0 and no window starts.
  Register writes are taken during the clear pass, and a window starts when
  the pass ends if ``CTRL.EN`` is 1 then. A new ``rst_n`` during the clear
  pass starts it again after release.
* An AHB access that needs the sample domain while it is in reset ends with
  an ERROR response and has no effect. The sample domain leaves reset 3
  ``clk_smp`` cycles after ``rst_n`` rises, and the AHB side sees this
  within 3 ``hclk`` cycles more (16 ns in all). An access whose address
  phase starts later is served normally, and one that starts earlier may
  still get ERROR. An access already waiting when ``rst_n`` falls ends as
  section 7 gives.
* ``ddc_data`` is undefined from the fall of ``rst_n`` until 17 cycles after
  its release, then carries corrected samples with the reset coefficients.

3.3 AHB reset
-------------

``hresetn`` is sampled on the rising edge of ``hclk`` and must be held low
for at least 2 ``hclk`` cycles. It resets only the AHB slave and both ends of
the handshake to the sample domain. Settings, coefficients, results and the
window in progress are kept, and calibration runs on. An access that was in
progress when ``hresetn`` fell may or may not have taken effect. A transfer
whose address phase is sampled at the first ``hclk`` edge that samples
``hresetn`` high is served normally. A transfer whose address phase falls
while ``hresetn`` is low is ignored and answered OKAY with no wait state.

4 Data path
===========

4.1 Latency
-----------

Corrected sample n is on ``ddc_data`` exactly 17 cycles after sample n is on
``adc_data``, in every lane and slot. Sixteen samples are corrected in every
cycle, with no valid signal and no stall.

4.2 Offset and gain
-------------------

For each input sample x (12-bit signed), with the lane's ``offset`` o and
``gain`` g::

    d = 4x - o                                  (exact)
    z = sat12((d * g + 2^14) >> 15)             (arithmetic shift)

sat12 limits to -2048 .. 2047. With g = 8192 and o = 0, z = x.

4.3 Fractional delay
--------------------

z[n] is the gain-corrected full-rate sequence. The Farrow window has T taps,
at offsets i from LO = -floor((T-1)/2) to HI = LO + T - 1. The weights
W(k, p) (order k = 0 to 3, position p = i - LO) are integers scaled by 2^12.
Each tap's weights are the coefficients of the cubic least-squares fit, at
2,001 equally spaced fractions of a sample from -0.5 to 0.5, to the Lagrange
basis polynomial of that tap over the window, with the constant term held at
the polynomial's value at 0, scaled and rounded. The following table gives
them for every T by offset i, as the model's ``farrow_coefficients.py``
prints them and as its generated package ``lane_farrow_pkg`` holds them.

===  =====  ======  ======  ======  ======  ======  ======  ======  ======
T    Order  i = -3  i = -2  i = -1  i = 0   i = 1   i = 2   i = 3   i = 4
===  =====  ======  ======  ======  ======  ======  ======  ======  ======
4    0                      0       4096    0       0
4    1                      -1365   -2048   4096    -683
4    2                      2048    -4096   2048    0
4    3                      -683    2048    -2048   683
5    0              0       0       4096    0       0
5    1              341     -2731   0       2731    -341
5    2              -140    2609    -4937   2609    -140
5    3              -341    683     0       -683    341
6    0              0       0       4096    0       0       0
6    1              205     -2051   -1360   4091    -1021   136
6    2              -140    2609    -4937   2609    -140    0
6    3              -180    -123    1612    -2294   1147    -161
7    0      0       0       0       4096    0       0       0
7    1      -68     613     -3071   0       3071    -613    68
7    2      18      -247    2877    -5294   2877    -247    18
7    3      81      -664    1086    0       -1086   664     -81
8    0      0       0       0       4096    0       0       0       0
8    1      -39     410     -2460   -1018   4089    -1224   272     -29
8    2      18      -247    2877    -5294   2877    -247    18      0
8    3      44      -407    315     1285    -2371   1435    -338    37
===  =====  ======  ======  ======  ======  ======  ======  ======  ======

With m the lane's ``mu`` (signed 10 bits)::

    c_k = (sum over i of W(k, i - LO) * z[n + i]) >> 12     k = 0 .. 3
    p3  = c3
    p2  = c2 + ((p3 * m) >> 10)
    p1  = c1 + ((p2 * m) >> 10)
    p0  = c0 + ((p1 * m) >> 10)
    y[n] = sat12(p0)

Every shift is arithmetic (floor). Every c_k and p_k fits in 15-bit two's
complement for every T from 4 to 8, so no other limiting is done. With m = 0,
y[n] = z[n]. y[n] approximates z at n + m/1024, so a positive mu takes each
sample later in time. The sample z[n + i] belongs to the lane and slot that
own position n + i, in the cycle that holds it, so the windows of lanes 0, 1
and 5 to 7 reach into the previous and the next cycle.

4.4 Histograms
--------------

Each lane bins its own corrected samples y. Slot s of lane l has an
amplitude memory and a crossing memory.

* Amplitude: the bin is ``y[11:4]``, the top 8 bits as an unsigned index.
  The memory word is ``bin[7:1]`` and the half is ``bin[0]``.
* Crossing: the previous sample of n is n - 1, which belongs to lane l-1 (for
  lane 0, lane 7 of the same cycle in slot 1, and of the previous cycle in
  slot 0). A crossing is counted when ``y[n][11]`` differs from
  ``y[n-1][11]``. Its bin is ``min(|y[n] - y[n-1]| >> 4, 127)``, word
  ``bin[6:1]``, half ``bin[0]``.

Each bin is a 32-bit count. Every sample and every crossing in an
accumulation window is counted, including a bin hit in consecutive cycles
and the two bins of one word hit in turn at any distance.

5 Calibration
=============

5.1 Window sequence
-------------------

While ``CTRL.EN`` is 1 the sample domain runs windows back to back. Each
window has these phases.

==========  =============================================================
Phase       Work
==========  =============================================================
accumulate  2^K consecutive cycles of samples are counted in every lane
drain       the last counts reach the memories
sweep       every memory is read word by word and each word cleared after it is read
solve       per-lane sums, ensemble comparison and steps
apply       results load in the first apply cycle, coefficients in the second
==========  =============================================================

Accumulate cycle c counts the block that was on ``adc_data`` in cycle
c - 17. Accumulate starts no earlier than 32 cycles after the previous apply,
and STATUS.PHASE shows apply (6) through those cycles, so every sample
counted in a window, and every neighbour that its Farrow window or its
crossing uses, was corrected with the coefficients of that apply.
Coefficients loaded by an AHB write during accumulate apply to the samples
that follow.

K, the step sizes and XMIN are latched at the start of accumulate, so a
write during a window takes effect from the next window. Clearing ``CTRL.EN``
lets the window in progress run to its apply and settle, after which the
sequencer stays idle. Setting it while idle starts a window within 16
cycles, counted from the end of the settle if it is set during one. A new
window never starts before the previous one has applied.

The solve time, from the last accumulated cycle to the apply, is at most
4,096 cycles and is shown in ``SOLVE_CYCLES``.

5.2 Sums
--------

After the sweep, each lane's histograms give the following sums, over both
slots. An amplitude bin b counts with value a(b) = 2 sb + 1, where sb is b
read as a signed 8-bit number (so a is the bin centre in units of 8 LSB).

==========  ==============================================  ========
Sum         Definition                                      Bits
==========  ==============================================  ========
ACOUNT      sum of n(b)                                     33
ASUM        sum of a(b) n(b)                                42 signed
MSUM        sum of abs(a(b)) n(b)                           41
XCOUNT      sum of m(c)                                     33
XSUM        sum of c m(c)                                   40
XMEAN       floor(256 XSUM / XCOUNT), 0 when XCOUNT is 0    15
==========  ==============================================  ========

n(b) and m(c) are the counts of amplitude bin b and crossing bin c. ACOUNT
equals 2^(K+1).

5.3 Steps
---------

Each quantity (gain, offset, delay) is stepped by the same rule. P is the set
of participating lanes and N its size.

* Gain: lanes without ``HOLD`` on gain, with value v = MSUM and direction
  sign -1.
* Offset: lanes without ``HOLD`` on offset, with v = ASUM and sign +1.
* Delay: lanes without ``HOLD`` on mu that are qualified, with v = XMEAN and
  sign -1. A lane is qualified when its XCOUNT is at least max(XMIN, 1),
  whether or not it is held.

If N < 2, no lane steps that quantity. Otherwise, for each lane l in P::

    s(l) = direction * sign(N v(l) - sum over P of v)
    S    = sum over P of s
    acc(l) = acc(l) + STEP * (N s(l) - S)

so the steps of each quantity sum to zero. Each coefficient is kept in an
accumulator with 3 more fraction bits, and the lane receives acc >> 3. At
the apply, every accumulator that is not held becomes acc + step, limited to
the accumulator's range, with a step of 0 for a lane outside P. A value that
a write loaded outside the range is therefore limited at the next apply
unless it is held.

=======  =========  ================  ===========  =================
Field    Lane bits  Range             Reset value  Accumulator range
=======  =========  ================  ===========  =================
gain     14         4096 .. 12287     8192         32768 .. 98303
offset   12         -2048 .. 2047     0            -16384 .. 16383
mu       10         -512 .. 511       0            -4096 .. 4095
=======  =========  ================  ===========  =================

5.4 Overrides
-------------

A write to a lane's GAIN, OFFSET or MU register loads the value into the
accumulator (value << 3) when it lands in the sample domain. With bit 31
(HOLD) set, the quantity is held: the lane leaves P for it and keeps the
value until a later write with HOLD clear, which loads that write's value and
lets the solver go on from it. A value outside the range is loaded as it is;
the next step saturates it. P is formed from the HOLD bits at the start of
solve, and a quantity that is held at the apply gets no step in that lane.
The apply takes two cycles, the first for the sums and limits and the second
to load them. When an AHB write lands on a coefficient in either cycle, the
write wins and the lane's step of that quantity is dropped. Its other
quantities step.

A new coefficient reaches the lane 3 cycles after it is loaded. The lane
uses offset and gain in the first stages of its pipeline and mu in the
Horner stages, so for 20 cycles after a change reaches the lane an output
sample can combine old and new values. Outside that interval every output
follows section 4 exactly with the values in force.

6 Registers
===========

6.1 Access
----------

The slave accepts 32-bit transfers only. A transfer with ``ahb_hsize`` other
than 2, an address with ``ahb_haddr[1:0]`` not 0, or an address not in the
map gets an ERROR response (two cycles, the first with ``ahb_hreadyout``
low) and has no effect. IDLE and BUSY transfers get a zero-wait OKAY. A write
to a read-only register is ignored with OKAY.

``ID`` is held in the AHB domain and answers with no wait state. Every other
register lives in the sample domain. An access to it is passed over by a
request and acknowledge handshake with held address and data, and the slave
inserts wait states (``ahb_hreadyout`` low) until the acknowledge returns.
While the sample domain is in reset, such an access gets ERROR.

Register transfers never overlap. An access to a sample-domain register
also waits until the acknowledge of the previous such access has fallen. An
``ID`` access, another slave's transfer and a decode ERROR raise no
acknowledge. At the rated clocks the slave inserts the wait states of the
following table. A synchronizer that resolves late can add one more.

+------------------------------------------------------------+------+-------+
| Access to a sample-domain register                         | Read | Write |
+============================================================+======+=======+
| directly after another access to a sample-domain register  | 6    | 6     |
+------------------------------------------------------------+------+-------+
| one hclk cycle after such an access ends (an idle cycle,   | 5    | 5     |
| an ``ID`` access or another slave's transfer without wait  |      |       |
| states in between)                                         |      |       |
+------------------------------------------------------------+------+-------+
| otherwise                                                  | 4    | 5     |
+------------------------------------------------------------+------+-------+

A write has landed in the sample domain when its transfer ends, so a read
that follows it returns the written value unless an apply in between has
stepped or limited it. No register has a side effect on read.

Reads of result registers during an apply may return the old or the new
value, register by register. ``STATUS.WINDOWS`` tells the two apart. A read
of a coefficient register during an apply may likewise return the value
before or after the step, and a read that follows a ``STATUS`` read showing
the new ``WINDOWS`` count returns the stepped value.

6.2 Map
-------

The registers are listed below with their reset values. Fields not named
read 0 and are ignored on write.

=========  ===============  ====  =================================================  =============
Offset     Name             Type  Fields                                             Reset
=========  ===============  ====  =================================================  =============
0x000      ID               RO    [31:0] 0x43540001                                  0x43540001
0x004      CTRL             RW    [0] EN, [12:8] K                                   EN 0, K 12
0x008      STATUS           RO    [0] READY, [1] RUN, [6:4] PHASE, [31:16] WINDOWS   0
0x00C      SOLVE_CYCLES     RO    [15:0] cycles of the last solve                    0
0x010      STEP_GAIN        RW    [15:0]                                             8
0x014      STEP_OFFSET      RW    [15:0]                                             8
0x018      STEP_MU          RW    [15:0]                                             8
0x01C      XMIN             RW    [31:0]                                             64
0x100+40l  GAIN             RW    [31] HOLD, [13:0] gain                             8192
0x104+40l  OFFSET           RW    [31] HOLD, [11:0] offset                           0
0x108+40l  MU               RW    [31] HOLD, [9:0] mu, signed, positive is later     0
0x10C+40l  LANE_STATUS      RO    [0] QUALIFIED                                      0
0x110+40l  ACOUNT_LO        RO    ACOUNT[31:0]                                       0
0x114+40l  ACOUNT_HI        RO    ACOUNT[32]                                         0
0x118+40l  ASUM_LO          RO    ASUM[31:0]                                         0
0x11C+40l  ASUM_HI          RO    ASUM[41:32], sign-extended                         0
0x120+40l  MSUM_LO          RO    MSUM[31:0]                                         0
0x124+40l  MSUM_HI          RO    MSUM[40:32]                                        0
0x128+40l  XCOUNT_LO        RO    XCOUNT[31:0]                                       0
0x12C+40l  XCOUNT_HI        RO    XCOUNT[32]                                         0
0x130+40l  XSUM_LO          RO    XSUM[31:0]                                         0
0x134+40l  XSUM_HI          RO    XSUM[39:32]                                        0
0x138+40l  XMEAN            RO    [14:0]                                             0
=========  ===============  ====  =================================================  =============

Lane offsets are hexadecimal (lane l at 0x100 + 0x40 l). Offset 0x13C of
each lane and every address from 0x300 up are not mapped.

STATUS.PHASE is 0 for clear, 1 idle, 2 accumulate, 3 drain, 4 sweep, 5
solve and 6 apply. STATUS.READY is 1 once the clear pass after reset has
ended. STATUS.RUN is 1 in every phase from accumulate to apply, the 32
settle cycles after the apply included, and 0 in idle. WINDOWS
counts applies and wraps at 2^16. While EN stays 1, PHASE shows idle for
one cycle between the settle and the next accumulate. The coefficient
registers read back the value in the accumulator (acc >> 3) and the HOLD
bit. CTRL, the step registers and XMIN read back the value last written, also
while the running window uses the values latched at its start, so STATUS
rather than CTRL.EN shows whether a window runs. Results (LANE_STATUS, the
sums, XMEAN, SOLVE_CYCLES and WINDOWS) change only at apply.

7 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
below.

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
One bin hit in consecutive cycles                      each hit counts
The two bins of one word hit at any distance           each bin counts its own hits
Last counts of a window and the sweep of their word    counted first, then read and cleared
AHB write to a coefficient during an apply             the write wins and the lane's step of that
                                                       quantity is dropped. Its other quantities step.
Coefficient read during an apply                       value before or after the step
AHB write to K, a step or XMIN during a window         takes effect at the next window start
Read of CTRL, a step or XMIN during a window           the value last written
Write of CTRL.EN = 0 during a window                   the window runs to its apply, then idle
Write of CTRL.EN = 1 while a window runs               no effect on it, windows go on
Sample-domain register access directly after another   waits for the previous acknowledge to fall
Read after a write to the same RW register             the written value, unless an apply changed it
AHB access to ``ID`` while the sample domain is reset  OKAY with no wait state
Other AHB access while the sample domain is in reset   ERROR, no effect
AHB access waiting when ``rst_n`` falls                ERROR or OKAY. A read answered OKAY returns
                                                       the value from before the reset, and the reset
                                                       clears whatever a write set.
AHB write during the clear pass after ``rst_n``        taken, windows wait for the clear pass
``rst_n`` during the clear pass                        the clear pass starts again after release
``hresetn`` during an access                           the access may or may not take effect
AHB transfer while ``hresetn`` is low                  ignored, OKAY with no wait state
``rst_n`` during a window                              the window is discarded, then a clear pass
Result read during an apply                            old or new value, register by register
=====================================================  ===============================================
