Hongze-CAF specification
========================

Hongze-CAF computes the cross-ambiguity function of two 1,024-sample
captures: one from a fixed reference sensor (A) and one from a moving sensor
(B). For each hypothesis of delay, delay rate, delay acceleration and Doppler
rate, the block resamples B with a cubic Farrow interpolator, removes the
Doppler rate with a quadratic-phase NCO, multiplies A by the conjugate of the
result and transforms the product with a 1,024-point FFT. It then mixes the
product down to the coarse peak, decimates it by 8 and transforms it again at
one eighth of the bin spacing, and keeps the four largest zoom bins. A search
controller steps the Doppler rate around the best result and reports the
winner as a record of five 64-bit words.

The block is one flat level (``hongze_caf``) in sky130hd, clocked at
83.3 MHz (12.0 ns), with eight SRAM macros. Port, register and result-word
tables are in the interface description. This document defines the function
exactly, so that the reference model, the RTL and the testbench can be written
from it, and derives the main sizes and margins.

Number formats
--------------

A sample is a 32-bit word with the in-phase part in bits 31:16 and the
quadrature part in bits 15:0, each a signed 16-bit two's-complement number.
Spectrum words use the same layout. In the formulas below every variable is an
integer of unbounded width unless a width is given, ``>>>`` is an arithmetic
(floor) shift right, and ``sat16(x)`` clips ``x`` to the range
[-32768, 32767]. All operations on I and Q are done separately for each part
unless a complex product is written out.

Captures
--------

Capture A holds samples ``A[0]`` to ``A[1023]`` and capture B holds ``B[0]``
to ``B[1023]``. ``A[n]`` and ``B[n]`` are the n-th samples accepted on each
port after the capture opens in the ``clk_sample`` domain. Each port has a
one-word holding register, and a pair ``{A[n], B[n]}`` moves into the
crossing FIFO when both registers hold a word. After 1,024 pairs the capture
closes and both ready outputs stay low. Ready is also low while no capture is
open, and data offered then is ignored.

A capture is complete once all 1,024 pairs are written to the capture
memories. ``STATUS[0]`` and ``EVENTS[1]`` show it within 200 ns of the
``clk_sample`` edge that takes the last pair. It is incomplete from the moment
an arm command starts it, after a sample-domain reset that aborts it, and
after a core reset (the capture memories keep their contents, but the block no
longer vouches for them).

Hypothesis processing
---------------------

Each hypothesis has four parameters from its command, where ``i`` is the
step index of the rate search (see below):

* ``delay``: 44-bit signed position of ``B`` for output 0, in units of
  2^-32 sample (12 integer bits, 32 fraction bits);
* ``delay_rate``: 32-bit signed, units of 2^-32 sample per sample;
* ``accel(i) = delay_accel + i * accel_step`` modulo 2^32, signed, units of
  2^-32 sample per sample squared;
* ``doppler(i) = doppler_rate + i * doppler_step`` modulo 2^32, signed,
  units of 2^-32 cycle per sample squared.

Delay accumulator
~~~~~~~~~~~~~~~~~

For n = 0 to 1023::

    p[0] = delay                              (44-bit)
    r[0] = delay_rate                         (32-bit)
    p[n+1] = (p[n] + 2^32 + r[n]) mod 2^44    (r sign-extended)
    r[n+1] = (r[n] + accel(i)) mod 2^32
    k[n]   = p[n][43:32] as signed            (-2048 to 2047)
    mu[n]  = p[n][31:16] as unsigned          (Q0.16)

The four taps of output n are ``x_j = B[k[n] + j]`` for j = -1, 0, 1, 2, with
``x_j = 0`` where ``k[n] + j`` lies outside 0 to 1023.

Capture B is stored even/odd: ``B[2w]`` at word w of the even macro and
``B[2w+1]`` at word w of the odd macro. The four taps of one output always
fall two in each macro, at consecutive words, so both ports of both macros
read one word each per cycle. For even k the even macro reads words k/2 and
k/2+1 and the odd macro k/2-1 and k/2. For odd k the even macro reads
(k-1)/2 and (k+1)/2, and the odd macro the same two words.

The adder that forms ``p[n+1]``, the tap address logic and the B macro
address pins close in one core cycle: the next value of ``p`` addresses the
macros at the same clock edge that loads it.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

A cubic Lagrange interpolator in Horner form, with the coefficients scaled by
6 so that they stay integers::

    d3 = -x_-1 + 3 x_0 - 3 x_1 + x_2
    d2 = 3 x_-1 - 6 x_0 + 3 x_1
    d1 = -2 x_-1 - 3 x_0 + 6 x_1 - x_2
    d0 = 6 x_0
    h2 = d2 + ((d3 * mu) >>> 16)
    h1 = d1 + ((h2 * mu) >>> 16)
    h0 = d0 + ((h1 * mu) >>> 16)
    y  = sat16((h0 * 10923 + 2^15) >>> 16)

``y`` is the resampled sample ``B'[n]``. The multiplication by 10923/65536
stands for the division by 6. The largest magnitudes are 2^18 for d3, 20 x
2^15 for h2 and 38 x 2^15 for h0, so h0 needs 22 bits.

NCO and rotation
~~~~~~~~~~~~~~~~

The NCO holds a 32-bit phase and a 32-bit frequency, both modulo 2^32, in
units of 2^-32 cycle::

    theta[0] = 0
    f[0]     = 0 in the coarse pass, k0 * 2^22 in the zoom pass
    theta[n+1] = theta[n] + f[n]
    f[n+1]     = f[n] + doppler(i)

The table index is ``t = theta[n][31:22]``. Sine and cosine come from one
quarter-wave table ``Q[m] = floor(32767 * sin(2 pi m / 1024) + 0.5)`` for
m = 0 to 256, with ``t = 256 q + m``:

===  ==========  ===========
q    SIN(t)      COS(t)
===  ==========  ===========
0    Q[m]        Q[256-m]
1    Q[256-m]    -Q[m]
2    -Q[m]       -Q[256-m]
3    -Q[256-m]   Q[m]
===  ==========  ===========

The rotated sample ``B''[n]`` with ``C = COS(t)`` and ``S = SIN(t)``::

    B''_I = sat16((B'_I * C - B'_Q * S + 2^14) >>> 15)
    B''_Q = sat16((B'_I * S + B'_Q * C + 2^14) >>> 15)

Product
~~~~~~~

::

    P_I = sat16((A_I * B''_I + A_Q * B''_Q + 2^15) >>> 16)
    P_Q = sat16((A_Q * B''_I - A_I * B''_Q + 2^15) >>> 16)

In the coarse pass ``P[n]`` is written to FFT address n for n = 0 to 1023.

Zoom pass and decimator
~~~~~~~~~~~~~~~~~~~~~~~

The zoom pass repeats the resampling, rotation and product with the NCO
started at ``f[0] = k0 * 2^22`` (mod 2^32), which moves coarse bin ``k0`` to
0. The frequency still advances by ``doppler(i)`` in every sample. Groups of
eight products are summed::

    Z[m] = (P[8m] + ... + P[8m+7] + 4) >>> 3      m = 0 to 127

The sum of eight 16-bit words, rounded and divided by 8, always fits 16 bits,
so no saturation is needed. ``Z[m]`` is written to FFT address m. Addresses
128 to 1023 are written with zero in the same pass.

FFT with block floating point
-----------------------------

The transform is a radix-2 decimation-in-frequency FFT of 1,024 points, done
in place in four spectrum banks. Let ``x[a]`` be the word at address a. Stage
s (s = 0 to 9) has span ``h = 2^(9-s)`` and pairs each address a whose bit
``9-s`` is zero with ``a + h``. Its twiddle index is
``t = (a mod h) * 2^s``, which lies in 0 to 511, and the twiddle is
``W = COS(t) - j SIN(t)`` from the NCO's table.

Before stage s the block's headroom word is::

    M[s] = OR over all 1,024 words and both parts of (v XOR (v >>> 15))[15:0]

``M[0]`` is taken over the data written by the product or zoom pass, and
``M[s+1]`` over the words written by stage s. The stage shift is
``shift[s] = 2`` if bit 14 of ``M[s]`` is set, else 1 if bit 13 is set, else
0. With ``rs(v, 0) = v`` and ``rs(v, c) = (v + 2^(c-1)) >>> c``, a butterfly
on ``a`` and ``b = a + h`` computes::

    a' = rs(x[a], shift[s])          b' = rs(x[b], shift[s])
    X  = a' + b'                     D  = a' - b'
    Y_I = (D_I * W_I - D_Q * W_Q + 2^14) >>> 15
    Y_Q = (D_I * W_Q + D_Q * W_I + 2^14) >>> 15
    x[a] = X                         x[b] = Y

where ``W_I = COS(t)`` and ``W_Q = -SIN(t)``. After the shift every part is
within [-8192, 8192], so X stays within 16 bits and Y within 23,170, and no
saturation is needed. The block exponent is ``E = shift[0] + ... + shift[9]``
(0 to 20). After stage 9, frequency bin k is at address ``bitrev10(k)``.

Bank mapping and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Address a lives in bank ``{b1, b0}``, where b1 is the XOR of the odd bits of
a (1, 3, 5, 7, 9) and b0 the XOR of the even bits (0, 2, 4, 6, 8), at bank
address ``a[9:2]``. The two words of a butterfly differ in one bit, so they
always sit in different banks.

With two butterfly units, two butterflies run in each cycle. Their base
addresses differ in one more bit p of the other parity class: p = 1 when the
span bit ``9-s`` is even, and p = 0 when it is odd. The four words then sit in
four different banks. A stage issues its 256 pairs in the order of a counter
c = 0 to 255, whose bits fill the address bits other than ``9-s`` and p from
the least significant end. With one unit, the 512 butterflies of a stage are
issued in order of the address bits other than ``9-s``.

Every bank serves one read on its read port and one write on its read-write
port in each cycle. A stage reads every word once and writes it once, and the
next stage issues its first read only after the last write of the stage before
has reached the bank, so a word is never read and written in the same cycle.
The path from bank read to write-back is at most 9 cycles.

Peak unit
---------

The magnitude of bin k is ``mag(k) = X_I^2 + X_Q^2`` (31 bits). Bins are
ranked by magnitude, larger first, and equal magnitudes by bin index, lower
first. This order is total, so the result does not depend on the order in
which the butterflies deliver the bins.

The coarse peak ``k0`` is the first bin of the coarse spectrum in this order.
The zoom result is the first four bins ``j0`` to ``j3`` of the zoom spectrum,
with their magnitudes and the zoom block exponent ``E``. A zoom bin j stands
for the frequency ``F = (8 k0 + (j < 512 ? j : j - 1024)) mod 8192`` in units
of 1/8,192 of the sample rate.

Rate search
-----------

A search command carries every field that it uses: tag (8 bits), delay,
delay rate, delay acceleration, Doppler rate, Doppler step, acceleration step
and the step limit L (0 to 127). The score of hypothesis i is
``S(i) = mag(j0) * 4^E``, compared exactly (a 72-bit compare covers it).

The controller runs i = 0. If L is at least 1 it then runs i = +1 and i = -1.
The best so far is the hypothesis with the highest score, an earlier one
winning a tie. If the best is i = 0, the search ends. Otherwise it steps on in
the direction of the best, i = best + 1 or best - 1, while ``|i| <= L``. It
stops at the first hypothesis whose score is not higher than the best, or
when the limit is reached.

The controller keeps a copy of the best hypothesis's step index, Doppler
rate, exponent and four peak words, since the last hypothesis of a search is
seldom the best. The record is written from that copy.

Records
-------

A search writes one record of five 64-bit words: a header, then the four zoom
peaks in rank order. Bit 63 is set in the header and clear in every other
word, so a consumer that lost words in a reset can find the start of the next
record. The bit fields are in the interface description.

A search whose capture is not complete ends at once with an error record:
status 1, the command's tag, step index 0, the delay's integer part, the
centre Doppler rate, and four peak words with only their rank set (exponent,
frequency and magnitude 0).

Commands and ordering
---------------------

Searches and capture arms share one command queue of two entries and run in
the order pushed. Searches pushed before an arm run on the old capture, and
those pushed after it on the new one. No search runs while a capture fills,
so the B macros' read-write ports never serve a capture write and a tap read
in the same pass, and a search never sees its data change. A push to a full
queue is refused (see the interface description).

Search-idle event
-----------------

From release 1.1 the block tells the host when a whole batch of queued work
has finished, so that one interrupt can serve many records. Release 1.0 has
no such event, and its ``EVENTS[4]`` and ``IRQ_ENABLE[4]`` read 0. Software
tells the two apart by ``CONFIG[27:24]``, the revision, which reads 1 from
release 1.1 and 0 in release 1.0.

The block is idle in a ``clk_core`` cycle when all of these hold:

* no entry waits in the command queue (queue level 0);
* no entry is being pushed, that is, no ``COMMAND`` write was accepted in the
  cycle before;
* no search or arm runs (``STATUS[2]``, which is high during an arm too,
  is 0);
* the search controller's output register holds no result word;
* the result FIFO is empty.

``EVENTS[4]`` is set at the end of every cycle in which the block is idle
and was not idle in the cycle before, exactly as the other events are set by
their causes. It is sticky until the host writes 1 to it, and, as for every
event, a set and a clear in the same cycle leave it set. ``IRQ_ENABLE[4]``
lets it onto ``apb_irq`` like the other four bits, through the same
registered interrupt level and synchronizer, so ``apb_irq`` follows a few
``clk_apb`` cycles later. After ``rst_core_n`` the
block counts as having been idle, so the end of a core reset sets no event.

The queue holds two entries while a third runs. Entries pushed while the
block is busy run back to back with no idle cycle between them, because the
next entry is already queued or being pushed when one ends, so a batch of two or three
entries gives exactly one event, after the last word of the last record has
left the block through ``result_valid`` and ``result_ready``. A record is
never split by the event: its last word is held in the output register and
then in the result FIFO until the consumer takes it, and the block is not
idle while either holds it. A batch that stalls on ``result_ready`` low stays
busy until the consumer drains it. An arm, or a search that ends in an error
record, ends a batch in the same way as a search.

A host that keeps one event for a longer batch must push each new entry
before the block becomes idle, that is, while an earlier entry waits or
runs or a word of its record is still in the block. The safe way is to
refill the queue when ``EVENTS[0]`` reports a record while ``STATUS[5:4]``
still shows a queued entry. This holds when the running or the queued entry
is an arm or runs at least one hypothesis. A ``COMMAND`` write accepted in the
last cycle of the running entry keeps the block busy, since the push is in
progress in the next cycle. A push that is accepted in the
cycle in which the block becomes idle, or later, starts a new batch: the
event of the finished batch is set all the same, and the new batch sets it
again when it ends. A push while ``EVENTS[4]`` is set leaves it set, so the
host should clear the event before it starts the next batch.

Resets alone act on the event as follows. ``rst_core_n`` clears
``EVENTS[4]`` with the other core state, drops any batch in progress
without an event. An APB read of ``EVENTS`` that the core serves in its
first ``clk_core`` cycle after the reset reads bit 4 as 0. ``rst_apb_n`` leaves the core and its event
untouched, and ``apb_irq`` follows the event again once the APB reset has
ended. ``rst_sample_n`` aborts a capture in progress as described under
Resets, and the batch then ends as usual with one event.

Cycle budget
------------

=============================================  ===============  ===============
Pass                                           two units        one unit
=============================================  ===============  ===============
Coarse product (1,024 outputs + 24 latency)    1,048            1,048
Coarse FFT, 10 stages of (512/units + 12)      2,680            5,240
Zoom product, mix and decimate                 1,048            1,048
Zoom FFT                                       2,680            5,240
Peak merge, record, next hypothesis set-up     16               16
Total per hypothesis                           7,472            12,592
=============================================  ===============  ===============

The limit is 7,600 cycles with two butterfly units and about 12,600 with one.
The 12 turnaround cycles of a stage hold the 9-cycle butterfly path, the
issue of the first read and the block-exponent update. With two units the
limit leaves 18 cycles of turnaround per stage, and with one unit 12.

Sizes and releases
------------------

The top's parameter ``BUTTERFLY_UNITS`` sets the number of butterfly units,
1 or 2, and ``CONFIG[1:0]`` reads it. The size changes only how many
butterflies a stage issues in each cycle and in which order (section Bank
mapping and schedule), so a search gives the same records at either size.
At the ports only the cycle count, and with it ``LAST_CYCLES``, differs.

Releases 1.0 to 1.4 are built with one unit. Release 2.0 is the derivative
with two: the function of release 1.3, with its revision field
``CONFIG[27:24]`` reading 1, built with ``BUTTERFLY_UNITS = 2`` on a layout
of its own. Software tells it from release 1.3 by ``CONFIG[1:0]``. Releases
1.4 and 2.0.1 are releases 1.3 and 2.0 with the bridge's reply kept through a
core reset (section APB reset and the bridge). No register tells them from
the releases they mend.

================================================  ==============  ==============
Size                                              One unit        Two units
================================================  ==============  ==============
Releases                                          1.0 to 1.4      2.0 to 2.1
``CONFIG[1:0]``                                   1               2
Cycles per hypothesis, limit                      about 12,600    7,600
Hypotheses per second at 83.3 MHz, at the limit   about 6,600     about 11,000
================================================  ==============  ==============

For the chip, release 2.0 differs from release 1.3 as follows. Its ports,
register map and result words are those of release 1.3.

* Throughput. The block completes about 1.7 times as many hypotheses each
  second as with one unit (table above), so a search with the same step
  limit ends sooner.
* Outline. The second butterfly unit with its twiddle ROM, two more top-4
  trackers in the peak unit and the wider bank crossbars make the logic
  larger. The outline of release 2.0 is derived from its own synthesized
  area by release 1.0's rule, with the process monitor's keep-out again in
  the north-east corner, and it is fixed at the derivative's RTL freeze.
  Hongze-CAF implementation, section Release 2.0: the derivative with two
  butterfly units, gives it. The block is larger than releases 1.0 to 1.3,
  so a chip planned for them needs a new place for it.
* Power. The block draws more power with the second unit, because it has
  more logic and completes more hypotheses each second. The same section of
  the implementation notes gives the figure measured on the two-unit
  workload.

Release 2.1: power recovery
---------------------------

Release 2.1 does the work of release 2.0 on less power. It has release
2.0's function with two butterfly units, and its size, outline, pins,
supply pins and keep-out, so a chip built for release 2.0 takes release 2.1
in its place. Only the power, the clock latencies and the timing model
change. The ports, the register map (``CONFIG`` reads 0x0108_0202 in both),
the records and the cycle counts are release 2.0's, and release 2.0's
testbench, reference model and cases apply unchanged. The RTL differs from
release 2.0's in the clocks of the SRAM wrappers, the search controller and
the result FIFO, and in the test enables that reach them.

Two changes save the power. Both reach the clock tree, so release 2.1 is a
new implementation from synthesis to GDS and not an ECO of release 2.0's
layout. Releases 1.0 to 2.0 stay as released.

SRAM port clocks
~~~~~~~~~~~~~~~~

The macros' Liberty view charges every clock edge at every port alike,
whether the port is selected or not. Each SRAM wrapper (``caf_sram_512x32``,
``caf_sram_256x32``) therefore clocks each port of its macro through a clock
gate of its own (``caf_clock_gate``), enabled by the port's select, the same
signal that drives its ``csb`` pin. A port's clock pin sees a rising edge
only at the end of a cycle in which the port is selected, and stays low in
every other cycle. Every select is formed from registers in the cycle
before the edge, as the macro's ``csb`` setup requires, so it also meets
the gate's enable setup. The gates take ``scan_en`` as their test enable
through the wrappers' new input ``test_enable``, so in the ``shift`` mode
every port sees every edge, as in release 2.0.

The capture flops of a read port load ``dout`` on the rising edge after each
read, as in release 2.0, and on no other edge. They are clocked through eight
gates, one for every four bits, enabled by the port's read select delayed by one
cycle. For port 0 of capture B that read select is the port's select while
it does not write, so a capture write loads nothing. Between reads the
capture flops keep the word of the last read, and the units use a word only
in the cycle after its capture edge, as before, so the records do not
change. Port 0 of capture A's two macros and of the four banks only writes
(wrapper parameter ``PORT0_READ = 0``). It has no capture flops, and the
wrapper ties its read data output to 0.

When the cycle after a read selects the port again, the macro and its
capture flops see the same edge, and the read-hold window of section Memory
read timing applies as before, with the macro's clock taken at its gated
clock pin and each flop's behind its capture gate. When it does not, the macro
sees no edge and keeps ``dout``.

Register groups
~~~~~~~~~~~~~~~

The free-running core registers that draw the most power hold their values
for thousands of cycles at a time, and each group now takes a gated clock,
enabled by the strobes that load it. A register loads exactly as before,
because its own load condition is still decoded behind the gate.

================================ =====  ==========================================
Group                            Flops  Gate enable
================================ =====  ==========================================
Result FIFO entries              512    a push accepted or a word taken
Each of two search queue entries 219    a command pushed into that entry
Running command values           301    a command started, the next hypothesis,
                                        or the coarse peak merged
Best copy                        223    a command started, or a better score
Score pipeline                   73     the zoom peak merged
================================ =====  ==========================================

The gates take ``scan_en`` as their test enable, as the unit gates do.

Core clock tree
~~~~~~~~~~~~~~~

The second change is in the layout only. The core tree is balanced by
construction. A trunk of equal lengths and stages leads to taps that each
serve a similar number of sinks, each unit clock gate (front end, FFT
engine, peak unit and capture writer) drives a matched sub-trunk of taps of
the common size, and delay cells make up only what that leaves. The
implementation aims at a core skew of at most 0.30 ns and a mean latency of
at most 3.5 ns at the slow corner on the routed layout, and at a
clock-network power of at most 14 mW on the sustained workload. Release 2.0
has 0.394 ns and 4.01 ns (R38) and 21.9 mW (R39). These are aims of the
implementation and not limits of sign-off.

Clock slew
~~~~~~~~~~

In release 2.1 the slew at every pin of each clock tree (the inputs of its
buffers, delay cells and clock gates, and the register and SRAM clock pins)
must be at most 0.150 ns at the slow, typical and fast corners in both
modes. The constraints give the clock path one slew limit
(``set_max_transition -clock_path``), which holds at every corner, and
sign-off bounds the clock-pin slew to 150 ps at the typical corner, so the
limit can be no looser than 150 ps at any corner. The tree is built at the
slow corner to 0.128 ns (150 ps divided by 1.17), because the routed leaf
slews of release 2.0 came out up to 17% above the tree builder's estimate
(R37). The project's own check reads every clock-tree pin at the three
corners in both modes and fails ``make signoff`` where one is over. The
limit is release 2.1's. Release 2.0's tree was built to 0.18 ns at the slow
corner and stays as released.

Power goals
~~~~~~~~~~~

The goals of release 2.1 are set in its sign-off limits. Energy per
hypothesis is the power times the cycles per hypothesis times 12 ns. Its
goal is that of 118.0 mW at release 2.0's 7,445 cycles, rounded up, so no
power can be bought with throughput.

===========================================  ===============  ===========================
Figure                                       Release 2.0      Release 2.1, limit
===========================================  ===============  ===========================
Power on the sustained workload (mW)         137.588 (R39)    at most 118.0
Energy per hypothesis (nJ)                   12,292           at most 10,543
Cycles per hypothesis                        7,445 (R39)      at most 7,600
Die area (um2)                               5,530,750.68     5,530,650 to 5,530,850
===========================================  ===============  ===========================

Of release 2.0's 137.6 mW, 31.3 mW come from the macros' Liberty view and
21.9 mW from the clock network. The 40.0 mW that the limits add for the
eight macros (5 mW each) are fixed, and the rest is registers and other
logic (Hongze-CAF integration, section Release 2.0). Each port of a 512 x 32
macro costs 27.62 pJ a clock edge (2.30 mW at 83.3 MHz) and each port of a
256 x 32 macro 19.18 pJ (1.60 mW). The table counts the cycles in which each
port is selected in a hypothesis of 7,472 scheduled cycles (section Cycle
budget).

===============================  =====  ==========  =================  ==========  ==========
Ports                            Count  pJ an edge  Cycles selected    Every edge  Gated
                                                    of 7,472           (mW)        (mW)
===============================  =====  ==========  =================  ==========  ==========
Capture A, port 1                2      27.62       1,024              4.60        0.63
Capture A, port 0                2      27.62       0                  4.60        0
Capture B, ports 0 and 1         4      27.62       2,048              9.21        2.52
Banks, port 1 (read)             4      19.18       5,120              6.39        4.38
Banks, port 0 (write)            4      19.18       5,632              6.39        4.82
Total                            16                                    31.20       12.35
===============================  =====  ==========  =================  ==========  ==========

The sum with every edge is R39's 31.3 mW within the rounding of the
energies, and gating every port by its select leaves about 12.4 mW of it.
With the rest unchanged the block would draw about 118.7 mW, and about
110.8 mW with the tree at 14 mW. The port gates alone therefore do not reach
the goal, and the rest of the saving must come from the capture flops'
gates, which clock the 320 capture flops only after a read, from the gated
register groups and from the tree.

Clocks
------

================  ==========  ================================================
Clock             Period      Domain
================  ==========  ================================================
``clk_core``      12.0 ns     processing, memories, registers, result port
``clk_sample``    40 ns       sample ports, pairing, FIFO write side
``clk_apb``       20 ns       APB bridge, ``apb_irq``
================  ==========  ================================================

The three clocks are mutually asynchronous. Every crossing uses a two-flop
synchronizer (``caf_synchronizer``), a Gray-coded FIFO pointer or a
four-phase level handshake, and the data that a handshake qualifies is held
stable while the request is visible.

``clk_sample`` may stop while no capture is open, and ``clk_apb`` between
transfers, outside a reset. The core works on, and ``apb_irq`` follows the
events a few ``clk_apb`` cycles after ``clk_apb`` restarts.

Memory read timing
~~~~~~~~~~~~~~~~~~

Every SRAM registers its address on the rising edge of its clock and drives
``dout`` 0.339 to 0.529 ns after the falling edge (the macros' Liberty view,
typical only). The design captures ``dout`` on the next rising edge, so the
macro must hold ``dout`` for a while after that edge. The Liberty view has no
arc for the end of that window, and the kit's Verilog model holds ``dout`` for
1 ns with a comment that calls the value arbitrary.

We assume that ``dout`` stays valid for at least 0.20 ns after the rising
edge at the macro's clock pin, at every corner. The assumption rests on the
Liberty view's shortest clock-to-``dout`` delay, 0.339 ns at typical. A new
edge can change ``dout`` only through the macro's own clock buffering and
output drivers, which that delay includes, and we scale it by 0.64, the ratio
of the cells' fast-corner to typical clock-to-output delay (``dfxtp_2``), for
the fast corner. At the typical and slow corners the same 0.20 ns is
conservative.

Each capture flop must meet that window with its own clock arrival: the lag
of its clock behind the macro's clock pin, plus its hold requirement, plus the
0.05 ns hold uncertainty, must not exceed 0.20 ns at the slow, typical and
fast corners.

Resets
------

Each clock domain has its own active-low reset (``rst_core_n``,
``rst_sample_n``, ``rst_apb_n``). A reset is asserted asynchronously and
released through a ``caf_reset_synchronizer`` in its own domain. A reset of
one domain reaches the other domains only as a synchronized level, which
clears their halves of the crossings on their own clock.

Every reset must stay asserted for at least 200 ns (five ``clk_sample``
periods) with all three clocks running. That covers the two-flop
synchronizers of the slowest clock on both sides and the return of a
four-phase handshake.

==================  ============================================================
Reset alone         Effect
==================  ============================================================
``rst_sample_n``    The holding registers and the FIFO write side clear. A
                    capture in progress is aborted: it stays incomplete and
                    the sticky ``CAPTURE_ABORTED`` event is set. The core
                    blocks FIFO reads and capture completion while the
                    synchronized reset level is active, and takes the FIFO's
                    write pointer through two more stages than that level, so
                    a cleared pointer can never look like a new word. An
                    arm that reaches the capture writer during the reset
                    waits until the reset has ended.
``rst_core_n``      All core state clears: queue, search, registers, result
                    FIFO. ``result_valid`` drops, and the record in flight is
                    lost (the consumer resynchronizes on bit 63). Both sample
                    ready outputs drop and an open capture closes. A word can
                    still be taken, and is dropped, on the first three
                    ``clk_sample`` edges after the assertion. In releases 1.4
                    and 2.0.1 an APB transfer that is open when the reset
                    arrives completes once: with ``apb_pslverr`` if the core had
                    not answered it, and otherwise with the core's reply or
                    ``apb_pslverr``, so a refused access always ends with
                    ``apb_pslverr``. In releases 1.0 to 1.3, 2.0 and 2.1 a
                    refused access that the core answered just before the reset
                    can complete without ``apb_pslverr`` (read data 0), so a
                    push refused for a full queue then reads as accepted. Later
                    transfers complete with ``apb_pslverr`` and no effect until
                    the reset ends.
``rst_apb_n``       The APB side of the bridge clears and drops its request,
                    and ``apb_irq`` is low until the reset ends. A request
                    that the core has already taken is still served, so an
                    open transfer has been served once or not at all (see
                    below).
==================  ============================================================

No port accepts a transfer while the logic behind it is in reset. The bridge
returns to normal service after a core reset only between transfers, so a
transfer that straddles the release completes exactly once.

APB reset and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~

At the start of each transfer the bridge looks at the synchronized core reset
level. If the core is in reset it answers at once with ``apb_pslverr``, and
otherwise it raises its request to the core. A core reset that arrives later
drops the request, and the 200 ns minimum lets it fall before the core leaves
reset.

The core half loads its reply, the read data and the error bit, on the edge
that raises its acknowledge, and holds it until the request falls. In
releases 1.4 and 2.0.1 the reply has no reset, so a core reset that arrives
while the acknowledge is still crossing to ``clk_apb`` leaves the reply as
the core gave it, and a refused access keeps its ``apb_pslverr``. In releases
1.0 to 1.3, 2.0 and 2.1 the core reset clears the error bit, and such a
refused access completes without it (table above).

From release 1.3 the bridge decides no transfer until its synchronizer of the
core reset level shows a sample taken since the APB reset ended. After
``rst_apb_n`` rises at the port, the APB reset synchronizer holds the bridge
in reset for two ``clk_apb`` edges, and the bridge's synchronizer then needs
two more. A transfer whose setup phase starts at the first rising edge after
the release at the port therefore waits with ``apb_pready`` low and gets at
most three more wait states, one fewer for each later edge, none from the
fourth rising edge, and is then served as usual. This holds in every order
of release. With ``rst_apb_n`` released before ``rst_core_n``, every access
until the core reset ends completes with ``apb_pslverr`` and no effect.

Releases 1.0 to 1.2 take the core as out of reset in the first two cycles
after their APB reset synchronizer releases the bridge. While the core is in
reset they give the same wait states, because they send such a transfer to
the core and end it with ``apb_pslverr`` once the reset level arrives, and
while it is out of reset they add one wait state, at the first edge only. When
``rst_core_n`` is released 25 to 70 ns after ``rst_apb_n``, a transfer that
starts in that window reaches a core still in reset and is answered with
``apb_pslverr``, but the core serves it when its reset ends. A write or a push
answered with an error then takes effect, and the next transfer completes
with the earlier one's read data. That breaks the ``rst_core_n`` row of the
table and the rule that no port accepts a transfer while the logic behind it
is in reset, so these releases need the safe order given in Hongze-CAF
integration, section Resets (``rst_core_n`` released no later than
``rst_apb_n``).

An APB reset drops the request at once, but the core may already have taken
it, or take it before the dropped level reaches its side. The master must end
a transfer that is open when ``rst_apb_n`` asserts, as a master on the same
reset does, and the core has then served it once or not at all. A master that
holds ``apb_psel`` and ``apb_penable`` through the reset sees its transfer
taken as a new one after the reset, because the bridge starts on
``apb_psel`` when idle so that a release between the two phases cannot hang
the bus. That transfer completes once at the ports but can be served twice.
If the core took it before the reset, a write is applied again and a push is
queued twice, which gives two searches and two records. Every release
behaves this way.

Scan
----

Full scan uses eight chains: six in ``clk_core``, one in ``clk_sample`` and
one in ``clk_apb``, stitched by location after global placement. In the
``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1) every clock runs at
25 MHz, and ``scan_mode`` lets the reset ports drive the flops directly. The
clock gates take ``scan_en`` as their test enable. No chain crosses a clock
domain or ends on the first stage of a synchronizer.
