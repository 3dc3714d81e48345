Coconut-BTR specification
=========================

Coconut-BTR recovers symbol timing for four burst carriers of a DVB-RCS2 return
link. It takes the channelizer's carrier-interleaved samples at one complex
sample per cycle of the 115.2 MHz core clock, filters them with a shared
root-raised-cosine matched filter, finds each burst's preamble, stores the burst
at two samples per symbol, and interpolates it twice with a shared cubic Farrow
bank. A forward pass trains the timing loop from the preamble. A backward pass
from the burst's end delivers indexed symbols to the demapper over valid/ready.

The block is one flat level, ``coconut_btr``, on IHP SG13G2. Ports and
registers are listed in the interface description (Coconut-BTR interface), which
also states the outcome wherever two requests can meet on one resource.

This document fixes every number that the reference model, the RTL and the
testbench share. Arithmetic is given as integer formulas. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``sat_n(v)`` clamps
``v`` to the range of an ``n``-bit two's complement number, and ``trunc0(a/b)``
divides and rounds toward zero.

Carriers, slots and bursts
--------------------------

Each carrier runs at 7.2 Mbaud and is sampled at four samples per symbol, so
the four carriers together fill every cycle. The channelizer sends carriers in
the order 0, 1, 2, 3 and repeats. After reset the order may start at any
carrier. ``smp_valid`` low inserts a gap in which no carrier advances. A sample
whose ``smp_carrier`` breaks the order is filtered
with the wrong neighbours and can spoil the preamble search of a window in
progress, and the block does not detect it.

Time on a carrier is divided into slots of 2,048 samples (512 symbols, 8,192
cycles). Sixty-four slots form a frame. ``smp_sof`` asserted with a sample of
carrier ``c`` marks that sample as sample 0 of slot 0 of carrier ``c``. Until its
first ``smp_sof`` after reset a carrier has no slot timing and starts no burst.
A later ``smp_sof`` restarts the count. A burst whose window has already
started is completed. A burst that was armed but had not started may be served
or discarded: a slot start clears only the armed burst of its own slot parity,
so a window whose start sample came just before the ``smp_sof`` is served in an
odd slot and discarded in an even one.

A burst has a length ``L`` of 64 to 512 symbols and uses QPSK, 8PSK or 16QAM.
Its first 32 symbols are the preamble, which is always QPSK:

.. code-block:: text

   p_k = (1 - 2 a_k) + j (1 - 2 b_k),   k = 0 .. 31
   a_k = bit k of 0xFA6350EB,  b_k = bit k of 0x64BEE605

The sequence's aperiodic autocorrelation has a peak of 64 and no sidelobe above
2.83 in magnitude for shifts of 1 to 5 symbols, which the five search offsets
need.

All modulations have the preamble's average energy. In units of ``R = 192``
after derotation the constellations and decision levels are:

============  ====================================================  ======================
modulation    points (I, Q)                                         decision thresholds
============  ====================================================  ======================
QPSK          (+-192, +-192)                                        0 on each rail
8PSK          (+-272, 0), (0, +-272), (+-192, +-192)                sectors, see slicer
16QAM         each rail +-86 or +-258                               0 and +-172 on each rail
============  ====================================================  ======================

Tolerances
~~~~~~~~~~

The block corrects symbol timing only. It takes the carrier phase from the
preamble and holds it for the whole burst, so the residual carrier frequency
offset must stay small. The reference model (``model/tolerance.py``) ran 500
bursts of 512 symbols at each limit below, each with one offset and the other
at zero, an Es/N0 of 25 dB, the default loop gains, random data and carrier
phase, and the first symbol at a random place in the search range. QPSK and
8PSK decided every symbol right. 16QAM decides about 1 symbol in 10^5 wrong at
this Es/N0 even without an offset (3 of 240,000), and stayed below 1 in 10^4
(at most 9 of 240,000) at its limits:

==========  ==========================  ===================
modulation  residual frequency offset   symbol clock offset
==========  ==========================  ===================
QPSK        400 Hz                      -4,000 to +4,000 ppm
8PSK        100 Hz                      -3,500 to +3,500 ppm
16QAM       100 Hz                      -3,750 to +3,750 ppm
==========  ==========================  ===================

The position clamp (section Position) sets the clock limits of both signs: it
keeps each position within 4 samples of its nominal place, and the last symbol
of a burst of ``L`` symbols drifts 4 samples at an offset of about
``4 / (2 (L - 1))``, 3,900 ppm for 512 symbols. A first symbol at any place in
the search range is accepted.

Slot table
----------

The slot table holds one 32-bit entry for each carrier and slot, at address
``{carrier[1:0], slot[5:0]}``. Reset does not clear it, but an ``rst_n`` during a
slot-table access (an entry read at a slot start, a result write-back or a ring
access) can leave any entry undefined, so write every entry of a carrier again
before you enable it after ``rst_n``.

==========  =======================================================================
bits        field
==========  =======================================================================
8:0         burst length minus one (``L - 1``); values below 63 are taken as 63
10:9        modulation: 0 no burst, 1 QPSK, 2 8PSK, 3 16QAM
19:11       window start ``W``, the symbol of the slot at which the search window starts
21:20       result status, written by the block: 0 none, 1 done, 2 dropped
24:22       result offset index ``u`` (0 to 4)
26:25       result phase ``ph`` (0 to 3)
31:27       result frequency estimate, ``sat_5(I_final >>> 9)``
==========  =======================================================================

The expected first symbol of the burst lies two symbols after the window start.
The search accepts the first symbol from 2 symbols early to 2.75 symbols late.

Two bursts of one carrier must not overlap on air: the window start of a burst
must lie at least ``L + 4`` symbols after the window start of the carrier's
previous burst. A burst holds one of its carrier's two buffers from its window
start to its release, so a window must also start after the release of the
carrier's burst two before it. With ``sym_ready`` held high, a burst of ``L``
symbols found at offset index ``u`` is released ``3L/2 + u + 3`` symbols and 3
to 6 cycles, by the carrier's place in the bank's turn, after its window start
(for every filter length from 13 to 21 taps), so at most
``3L/2 + 8`` symbols after it, or ``L/2`` symbols and 36 cycles after the
release of the carrier's previous burst if that is later. A symbol is 16 cycles
with ``smp_valid`` high in every cycle. Within these rules any schedule is allowed, including
windows that run over the end of their slot. A window that starts before the
release is dropped (section Buffer writer).

Entry timing
~~~~~~~~~~~~

The entry of slot ``s`` of carrier ``c`` is read when sample 0 of that slot is
registered at the input. The burst uses the values read then. A ring write that
reaches the entry later takes effect in the next frame. The loop gains of the
carrier are captured at the same moment and stay with the burst for both passes.

Matched filter
--------------

The filter has ``T = MF_TAPS`` taps (odd, 13 to 21, set to 13) with symmetric
per-carrier coefficients ``h_c[m]``, ``m = 0 .. (T-1)/2``, 10-bit signed, where
``m = (T-1)/2`` is the centre tap. For input samples ``x_c[n]`` of carrier ``c``
(8-bit signed, I and Q filtered alike):

.. code-block:: text

   acc   = sum over k = 0 .. T-1 of  h_c[min(k, T-1-k)] * x_c[n + (T-1)/2 - k]
   y_c[n] = sat_10((acc + 128) >>> 8)

``y_c[n]`` is the output centred on input sample ``n``. Samples before the first
one after reset are zero. Each output carries the slot and sample index of its
centre sample.

Range. An input is at most 128 in magnitude and a coefficient at most 512, so the
accumulator needs ``1 + 7 + 9 + ceil(log2 T)`` bits, 22 bits for up to 21 taps
before the rounding shift. The symmetric pre-add ``x_a + x_b`` is 9 bits, and
each product 9 x 10 bits is 19 bits.

Coefficients reset to a root-raised-cosine response with roll-off 0.20 at four
samples per symbol, scaled to 256 at the centre tap:

.. code-block:: text

   h[m] = round(256 * rrc((m - (T-1)/2) / 4) / rrc(0))

For 13 taps this gives -45, -49, -13, 61, 152, 227, 256. The tables for every
allowed ``T`` are generated by the reference model's generator into the RTL's
coefficient package.

Filter length
~~~~~~~~~~~~~

The filter length is the block's sizing parameter. At the first synthesis with
17 taps the netlist held about 60,300 logic cells (buffers and ties aside), far
above the planned 31,000, so the shortest accepted length, 13 taps, comes
nearest. The counts are recorded in the run table. A 13-tap filter spans 1.5
symbols on either side of its centre, which is enough at a roll-off of 0.20: the
reference model decides every symbol of every testbench run right with it.

A coefficient written over the ring is held pending. It is applied at the
first slot start of its carrier (sample 0 of a slot registered at the input) at
which the carrier has no burst armed from an earlier slot and none being
searched or written. The filter outputs computed from sample 1 of that slot on
use the new set. A window of the new slot starts at least four samples later,
because the output centred on sample 0 needs sample ``(T-1)/2``, so every burst
is filtered with one set of coefficients, its pre sample included. A schedule in
which a window always spans the carrier's slot start defers a change until the
schedule leaves a gap.

Preamble search
---------------

A burst's window starts at the filter output centred on sample ``4 W`` of its
slot. Window sample ``j`` is the filter output centred on sample ``4 W + j``. For
offset index ``u = 0 .. 4`` (first symbol at window symbol ``u``, so ``u = 2`` is
the expected position) and phase ``ph = 0 .. 3`` the search forms

.. code-block:: text

   A[u][ph] = sum over k = 0 .. 31 of conj(p_k) * y[4 (u + k) + ph]
   conj(p) * y = (p_i y_i + p_q y_q) + j (p_i y_q - p_q y_i)

with ``y`` the window samples of the burst's carrier. Each accumulator needs 17
bits for each rail (32 terms of at most 1,024 in magnitude). The last term is
window sample 143 (``u = 4``, ``ph = 3``, ``k = 31``).

After that sample the metric of each candidate is

.. code-block:: text

   a_i = A_i >>> 4,  a_q = A_q >>> 4           (13 bits)
   M   = a_i * a_i + a_q * a_q                 (26 bits, unsigned)

The candidates are scanned in the order ``4 u + ph`` from 0 to 19, and the first
one with the largest ``M`` wins. Its ``u``, ``ph`` and ``a`` give the burst's
position and its derotation coefficient:

.. code-block:: text

   w_i = sat_15(trunc0( 2^19 * a_i / M))
   w_q = sat_15(trunc0(-2^19 * a_q / M))
   w_i = w_q = 0 when M = 0

The coefficient combines the peak's angle and the inverse of its magnitude. With
the interpolator's gain of 6 and the writer's scaling of 1/4, a noiseless
preamble symbol ``p_k`` then leaves the derotator at ``192 p_k``, the unit ``R``
of the constellations above.

Buffer writer
-------------

The writer decimates the filter output to two samples per symbol and stores one
symbol per 32-bit word:

.. code-block:: text

   s = sat_8((y + 2) >>> 2)                    (each rail)
   word m of the window holds window samples j = 4m and j = 4m + 2
   bits 7:0 I and 15:8 Q of j = 4m, bits 23:16 I and 31:24 Q of j = 4m + 2

The writer chooses a buffer of the burst's carrier at the window start: buffer 0
if it is free, else buffer 1. A buffer is free from reset and again from its
release, which follows the last interpolant of its burst's backward pass. A
burst that finds neither buffer free is dropped at its window start. Its
carrier's drop counter counts it, its slot entry's result is written with status
2 and offset, phase and frequency 0, and it produces no symbol.

Window word ``m`` is written at buffer address ``m mod 512``. The stored burst
starts at window word ``u``. Relative to it, virtual word ``v`` is window word
``u + v`` and stored sample ``2v + e`` is its half ``e``. The writer writes window
words 0 to ``u + L + 1`` (virtual words up to ``L + 1``) and then reports the
burst ready.

Three edge registers of each buffer complete the burst where the memory cannot:

* the pre sample: stored sample -1, the second half of the window word before
  the burst (for ``u = 0`` the sample that the writer would have stored just
  before the window);
* the two post words: virtual words 512 and 513, which are kept in registers
  instead of memory, because their address would overwrite the burst's first
  words. Only bursts of 511 and 512 symbols reach them.

For a 512-symbol burst the memory holds virtual words 0 to 511, of which words
``512 - u`` to 511 overwrite the window words before the burst. The pre sample
has been saved by then.

Up to two streams of one carrier can be written at a time: the last words of one
burst and the first words of the next. All streams share the buffers' write
port, with one write a cycle, which is enough for eight streams.

Interpolation and the timing loop
---------------------------------

A burst is interpolated at ``2 L`` instants ``j = 0 .. 2L-1`` in one continuous
run of its carrier's bank slot. Instant ``j`` belongs to symbol
``k(j) = j`` for ``j < L`` (forward pass) and ``k(j) = 2L - 1 - j`` for ``j >= L``
(backward pass). Its direction is ``dir(j) = +1`` for ``j < L`` and ``-1``
otherwise.

Position
~~~~~~~~

The position ``x_j`` is a stored-sample index with 16 fraction bits, held in 28
bits (signed). The first position comes from the search:

.. code-block:: text

   x_0     = ph * 2^15
   x_(j+1) = x_j + step(j+1) * (2^17 + I_(j-2)) + P_(j-2)

   step(j+1) = +1 for j+1 < L,  0 for j+1 = L,  -1 for j+1 > L

``I`` and ``P`` with a negative index are 0. Because instant ``j`` of a carrier is
selected 12 cycles after instant ``j - 3``, the correction from instant ``j - 2``
is the newest that reaches ``x_(j+1)``.

Each new position is then clamped to within 4 samples of its nominal place:

.. code-block:: text

   x_(j+1) = clamp(x_(j+1), N - 2^18, N + 2^18),   N = ph * 2^15 + k(j+1) * 2^17

A locked loop stays within about one sample of ``N``. The clamp only matters when
the loop runs away (a slot with noise and no burst, or extreme gains), and it
keeps the position where the context's sample window, which is refilled by one
word a turn, can follow it.

Samples and edge rule
~~~~~~~~~~~~~~~~~~~~~

At position ``x`` the interpolator uses ``n = x >>> 16`` and ``mu = (x >> 6) & 1023``.
It reads stored samples ``n - 1``, ``n``, ``n + 1`` and ``n + 2``, each index first
clamped to ``[-1, 2L + 3]``. Index -1 is the pre sample, indices 0 to 1023 come
from memory (buffer address ``(u + index/2) mod 512``), and 1024 to 1027 from the
post words.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

For one rail with samples ``s_m1, s_0, s_1, s_2`` (8 bits) the cubic Lagrange
interpolant, scaled by 6 so that every branch coefficient is an integer, is:

.. code-block:: text

   C0 = 6 s_0                                  (11 bits)
   C1 = 6 s_1 - 2 s_m1 - 3 s_0 - s_2           (12 bits)
   C2 = 3 (s_m1 + s_1) - 6 s_0                 (12 bits)
   C3 = (s_2 - s_m1) + 3 (s_0 - s_1)           (12 bits)
   t1 = ((C3 * mu) >>> 10) + C2                (13 bits)
   t2 = ((t1 * mu) >>> 10) + C1                (14 bits)
   z  = ((t2 * mu) >>> 10) + C0                (14 bits)

The branch coefficients use shifts and adds only. The widths follow from the
sample range of 128 and ``mu < 1``, so no stage saturates.

Derotation
~~~~~~~~~~

.. code-block:: text

   d_i = sat_10((z_i w_i - z_q w_q + 512) >>> 10)
   d_q = sat_10((z_i w_q + z_q w_i + 512) >>> 10)

``(d_i, d_q)`` is the symbol that leaves on ``sym_i`` and ``sym_q``.

Slicer
~~~~~~

The decision ``D = (D_i, D_q)`` of instant ``j`` is:

* the preamble symbol ``192 p_k`` for ``k(j) < 32``, in either pass;
* QPSK: ``(+-192, +-192)`` by the signs of ``d_i`` and ``d_q`` (zero counts as positive);
* 8PSK: with ``A_i = |d_i|`` and ``A_q = |d_q|``, ``(+-272, 0)`` if ``256 A_q < 106 A_i``,
  else ``(0, +-272)`` if ``256 A_i < 106 A_q``, else ``(+-192, +-192)``, signs as for QPSK;
* 16QAM: on each rail ``+-86`` if the magnitude is below 172, else ``+-258``,
  signs as for QPSK.

Error detector
~~~~~~~~~~~~~~

The Mueller and Muller detector works in processing order. For ``j = 0`` and
``j = L`` (the pass turnaround, where both instants are the same symbol) the
error is 0. Otherwise:

.. code-block:: text

   e_j = D_(j-1),i d_j,i + D_(j-1),q d_j,q - D_j,i d_(j-1),i - D_j,q d_(j-1),q
   E_j = dir(j) * e_j                          (22 bits)

Sampling late gives a negative ``E``. The direction tag makes ``E`` an error in
absolute position, so errors still in flight at the turnaround keep their
meaning.

Loop filter
~~~~~~~~~~~

.. code-block:: text

   P_j = sat(E_j >>> kp, -2^14, 2^14)
   I_j = sat(I_(j-1) + (e_j >>> ki), -2^14, 2^14)      I_(-1) = 0

``kp`` and ``ki`` are the burst's loop gains (reset values 3 and 8). The limits
hold each correction within a quarter of a sample per symbol. ``P`` corrects
the position, so it takes the absolute error ``E``. ``I`` is the estimate of the
symbol spacing's offset from 2 samples, in units of 2^-16 sample, and the step
applies it in the direction of the pass, so it takes the error in processing
order ``e``. Fed with ``E``, the integrator would run away in the backward pass,
because a spacing that is too short there makes the positions late rather than
early. The final value ``I_(2L-1)`` gives the frequency field of the result.

Symbols out
~~~~~~~~~~~

Every backward-pass instant ``j >= L`` leaves as one symbol:

=============  ====================================
port           value
=============  ====================================
sym_carrier    the burst's carrier
sym_slot       the slot whose entry the burst used
sym_index      ``k(j)``, from ``L - 1`` down to 0
sym_mod        the burst's modulation (1, 2 or 3)
sym_last       1 for ``k(j) = 0``
sym_i, sym_q   ``d_i``, ``d_q``
=============  ====================================

Symbols of one carrier leave in that order. Symbols of different carriers
interleave in bank order.

Throughput and the bank
-----------------------

The Farrow bank and the loop pipeline are shared by time: bank slot ``c``, the
cycles with ``cycle mod 4 = c`` counted by a free-running phase counter, serves
carrier ``c`` alone and holds its context. A burst therefore gets one interpolant
every four cycles, and both passes of a 512-symbol burst take 1,024 consecutive
bank turns, 4,093 cycles from the first interpolant to the last.

A carrier's ready burst starts as soon as the carrier's context is idle. A
carrier's second ready burst waits for the first to finish. With the slot
schedule rule above, a second burst of ``L2`` symbols becomes ready at least
``16 L2`` cycles after the first, so its wait plus its own passes stay below
4,096 cycles.

Loop budget
~~~~~~~~~~~

Symbol ``k`` must steer symbol ``k + 3``, 12 cycles later. The pipeline has one
multiply-add at most in each stage:

=====  ===========================================================
cycle  stage
=====  ===========================================================
0      interpolant select: sample window to the four samples, ``mu``
1      Farrow branch coefficients ``C0`` to ``C3`` (shift-add)
2      Horner step 1, ``t1``
3      Horner step 2, ``t2``
4      Horner step 3, ``z``
5      derotation products
6      derotation sums, rounding and saturation, symbol to the output
7      slicer
8      error products
9      error sum and direction tag
10     loop filter: ``P``, ``I``
11     NCO: ``x`` of the instant three turns on
=====  ===========================================================

The stored burst is read ahead of the NCO. Each context keeps a window of words
around its position and fetches one word a turn in the direction of its pass.
The SRAM read takes three cycles (address, macro clock-to-output into a
capture register placed beside the macro's pins, 8:1 multiplexer), so it stays
out of the loop.

Backpressure
~~~~~~~~~~~~

The output stage is a register with a one-entry skid buffer. The bank, the loop
pipeline and the reads in flight stop in a cycle in which the skid buffer is
full, and only then. ``sym_ready`` low with no symbol waiting stops nothing, so a
demapper that raises ``sym_ready`` only after it sees ``sym_valid`` is served.
A stop does not change any symbol value.

Targets
~~~~~~~

==========================================================  ===========
figure                                                      limit
==========================================================  ===========
both passes of a 512-symbol burst (``pass_cycles``)          4,096
last input sample of a burst to its last symbol accepted,
with ``sym_ready`` held high (``drain_cycles``)              4,200
==========================================================  ===========

``pass_cycles`` is read from the carrier's pass-cycle register. ``drain_cycles``
counts from the cycle in which the last input sample that the burst uses is
presented at the ports, input sample ``4 (u + L + 1) + 2 + (T-1)/2`` of the
window, to the cycle in which ``sym_last`` is accepted. It counts the filter's
group delay, which the plan's figure from the last write leaves out, so it is
the stricter of the two.

Pass-through
------------

``mon_out`` is ``mon_in`` delayed by exactly two ``clk`` cycles, through a register
at the west pins and one at the east pins. Both reset to 0.

Reset values
------------

In reset every output is 0: ``sym_valid`` and the other ``sym_*`` outputs,
``mon_out``, ``ring_out_valid`` and ``ring_out_data``. ``scan_out`` shows the
last flop of each scan chain. Outside shift its value has no meaning, and it can
be unknown after a reset, because a chain may end on a data register that has
no reset or that loads SRAM read data.

Configuration ring
------------------

The ring is a byte-wide daisy chain on ``ring_clk`` (20 MHz), asynchronous to
``clk``. A frame is one unbroken run of ``ring_in_valid``. Frames are separated
by at least one idle cycle. A request frame has exactly seven bytes:

=====  ===================================================================
byte   contents
=====  ===================================================================
0      header: bits 7:6 type (0 read, 1 write, 2 response, 3 error
       response), bits 5:4 zero, bits 3:0 hop count
1, 2   register address, high byte first
3..6   data, most significant byte first (ignored in a read)
=====  ===================================================================

A node takes a request whose hop count is 0. It forwards every other frame one
ring cycle later, with a request's hop count reduced by one. A taken request is
not forwarded. The node performs the access in the ``clk`` domain and then sends a
seven-byte response frame: type 2 with the address and the data read, or the
request's data for a write (all 32 bits, also for a coefficient, which keeps
10), or type 3 with zero data when the access failed. An access fails
when the address is not mapped, when a read-only register is written, or when
the ``clk`` domain is in reset. A request frame of another length is discarded
without a response. A response carries hop count 0 and the request's address,
also in an error response. Header bits 5:4 are ignored. The response starts
within 20 ring cycles of the request's last byte. The controller must wait for a response before it sends the
next frame, so a response never meets a forwarded frame.

Crossing into clk
~~~~~~~~~~~~~~~~~

The node raises a level request with address, data and direction held still.
A two-flop synchronizer brings it into ``clk``. The ``clk`` side captures the
access once on the rising request, performs it, and raises an acknowledge,
which a two-flop synchronizer brings back. The request falls after the
acknowledge rises and the acknowledge falls after the request falls. Both ends
reset to 0. After its reset the ``clk`` side accepts a request only after it has
seen the request low.

The node's request flop resets to 0, but its address, data and direction
registers have no reset: they load only while the request is low, so a ring
reset cannot change them under a request that the ``clk`` side may still see.
For the same reason the acknowledge's error flag and read data in the ``clk``
domain have no reset: a ``clk`` reset just before the ring samples them must not
turn a read into a good response with zero data.

A reset of the ``clk`` domain is latched asynchronously into the ring domain and
held until the node's request is low. The node then withdraws any request and
answers it with an error response. An access is therefore never performed twice
and never invented.

Register map
~~~~~~~~~~~~

=================  ======  ===================================================
address            access  register
=================  ======  ===================================================
0x0000 - 0x00FF    R/W     slot table entry ``{carrier, slot}``
0x0100 + 16c + m   R/W     coefficient ``m`` of carrier ``c``, bits 9:0 signed;
                           ``m`` up to ``(T-1)/2``; reads return the last value
                           written
0x0140 + c         R/W     loop gains of carrier ``c``: bits 3:0 ``kp``, 7:4 ``ki``
0x0144             R/W     carrier enable, bits 3:0 (reset 0)
0x0148 + c         R, W    drop count of carrier ``c``, 8 bits, saturating;
                           any write clears it
0x014C + c         R       pass cycles of carrier ``c``'s last finished burst,
                           13 bits, saturating at 8,191
0x0150             R       identification, 0xB7B000 in bits 31:8, ``T`` in 7:0
=================  ======  ===================================================

A carrier's enable is sampled at each of its slot starts. Reads of unused bits
return 0 and writes to them are ignored. When a drop and a clearing write meet in
one cycle, the counter reads 1 afterwards.

Slot-table port
~~~~~~~~~~~~~~~

The sequencer's entry read, the result write-back and the ring share the slot
table's single port. The fixed priority is: entry read first, then write-back,
then ring. A waiting request is served in the next free cycle. A write-back
writes only bits 31:20 through the bit mask. A ring write writes all 32 bits.

Clocks, resets and test
-----------------------

==========  ==========  ====================================================
clock       period      domain
==========  ==========  ====================================================
clk         8.68 ns     everything but the ring node
ring_clk    50 ns       ring node, frame decode and forwarding
==========  ==========  ====================================================

``ring_clk`` may stop between frames, and the ``clk`` domain runs on.

Each reset is asserted asynchronously and released through its own
two-flop synchronizer. A domain leaves reset at the second rising edge of its
clock after its reset pin rises, and its registers first load at the third.
For example, ``mon_out`` shows ``mon_in`` as sampled at that third edge from the
fourth edge on, and is 0 before.

``rst_n`` alone returns every ``clk`` register to its reset value: coefficients
and gains to their defaults, enables off, drop counters 0, bursts in flight
discarded, buffers free, ``sym_valid`` low. Reset does not clear the slot table,
but an ``rst_n`` during a slot-table access (an entry read at a slot start, a
result write-back or a ring access) can leave any entry undefined, so write
every entry of a carrier again before you enable it after ``rst_n``.
While the ``clk`` domain is in reset, samples are dropped and the ring node
answers every request with an error response.

``ring_rst_n`` alone clears the ring node: a frame in progress is lost, no
response is sent for it, and ``ring_out_valid`` is low. After the reset the node
ignores its input until it has seen ``ring_in_valid`` low, so it never decodes
the middle of a frame as a header. A request already handed to the ``clk``
domain is performed at most once. The ``clk`` domain runs on undisturbed.

Full scan uses eight chains on ``clk`` balanced within 5% and one chain on
``ring_clk`` (``scan_in[8]``, ``scan_out[8]``). No chain ends on a synchronizer's
first stage. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. ``test_mode`` makes ``rst_n`` and ``ring_rst_n`` reach the flops
directly. In shift, both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are
1 and the resets are held inactive. The SRAM BIST ports are tied off, so memory
test is out of scope.

Latency
-------

The RTL must keep these bounds, which the throughput targets and the
testbench's figures rely on:

=========================================================  ==============
interval                                                   at most
=========================================================  ==============
filter output of window sample 143 to the search result    320 cycles
burst ready (last word stored) to its first interpolant     32 cycles
a backward-pass interpolant selected to its ``sym_valid``   16 cycles
=========================================================  ==============

RTL freeze
----------

Releases 1.0 (commit e5a0e71) and 1.0.1 (commit 2cb213c) were laid out from
the RTL of commit e15068e. Release 1.0.2 adds the frame-restart mend to it: the
matched filter marks an output stale while a later slot-0 start of its carrier
lies among its taps, and a stale output of an even slot starts no window
(section Carriers, slots and bursts). Its layout is release 1.0.1's routed
database with the mend's cells added by ECO. Any change to the RTL needs a
reason from a report, a review item or a failing test, named in its commit
message.

.. include:: physical.rst
