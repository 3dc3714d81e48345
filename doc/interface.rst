Coconut-BTR interface
=====================

Coconut-BTR takes carrier-interleaved samples from the channelizer on the west
edge and delivers indexed symbols to the demapper on the east edge, both on the
core clock ``clk``. A 129-bit spectrum-monitor bus passes through the block on
the same clock. Configuration and status travel over a byte-wide register ring
on its own clock ``ring_clk``, which is asynchronous to ``clk``. The arithmetic
behind every value is defined in the Coconut-BTR specification. This document
states what you see at the pins and in the registers.

Ports
-----

Every input is driven by an ``sg13g2_buf_4`` and every output drives 20 fF. A
budget is the part of the clock period that lies outside the block, counted
from the mean clock arrival at the block's registers. An input budget is the
latest arrival of the input after the clock edge, and an output budget is the
time that the receiver needs before the next edge. Revision B changes the
budgets only where the table gives a second figure. In scan shift both clocks
run at 25 MHz, ``scan_en`` and ``test_mode`` are held at 1, the resets are held
inactive, and every other input and output has a budget of 16 ns (40% of the
40 ns period).

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 9 15 14 9 28

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget (func, B)
     - Reset
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - south, centre
     -
     -
     - Core clock, 115.2 MHz (8.68 ns)
   * - ``rst_n``
     - 1
     - in
     - none
     - south, centre
     - asynchronous
     -
     - Reset of the ``clk`` domain, active low
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - west, middle
     - 3.3 ns, B 4.2 ns
     -
     - A sample is present
   * - ``smp_sof``
     - 1
     - in
     - ``clk``
     - west, middle
     - 3.3 ns, B 4.2 ns
     -
     - Sample 0 of slot 0 of the sample's carrier
   * - ``smp_carrier``
     - 2
     - in
     - ``clk``
     - west, middle
     - 3.3 ns, B 4.2 ns
     -
     - Carrier of the sample
   * - ``smp_i``, ``smp_q``
     - 8 each
     - in
     - ``clk``
     - west, middle
     - 3.3 ns, B 4.2 ns
     -
     - Sample, two's complement
   * - ``sym_valid``
     - 1
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - A symbol is offered
   * - ``sym_ready``
     - 1
     - in
     - ``clk``
     - east, middle
     - 3.3 ns
     -
     - The demapper takes the symbol
   * - ``sym_carrier``
     - 2
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Carrier of the burst
   * - ``sym_slot``
     - 6
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Slot whose entry the burst used
   * - ``sym_index``
     - 9
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Symbol index in the burst
   * - ``sym_mod``
     - 2
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Modulation: 1 QPSK, 2 8PSK, 3 16QAM
   * - ``sym_last``
     - 1
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Last symbol of the burst (index 0)
   * - ``sym_i``, ``sym_q``
     - 10 each
     - out
     - ``clk``
     - east, middle
     - 3.3 ns, B 4.4 ns
     - 0
     - Derotated symbol, two's complement
   * - ``mon_in``
     - 129
     - in
     - ``clk``
     - west, northern 300 um
     - 3.8 ns
     -
     - Spectrum-monitor bus from the channelizer
   * - ``mon_out``
     - 129
     - out
     - ``clk``
     - east, northern 300 um (B: north, eastern half)
     - 3.8 ns
     - 0
     - Spectrum-monitor bus to the monitor block
   * - ``ring_clk``
     - 1
     - in
     -
     - south
     -
     -
     - Ring clock, 20 MHz (50 ns)
   * - ``ring_rst_n``
     - 1
     - in
     - none
     - south
     - asynchronous
     -
     - Reset of the ring node, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - south
     - 20 ns
     -
     - A byte of a frame is present
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - south
     - 20 ns
     -
     - Frame byte from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - south
     - 20 ns
     - 0
     - A byte of a frame is sent
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - south
     - 20 ns
     - 0
     - Frame byte to the next node
   * - ``scan_en``
     - 1
     - in
     - none
     - south
     - held 0 in func
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - none
     - south
     - held 0 in func
     -
     - Resets reach the flops directly, bypassing their synchronizers
   * - ``scan_in``
     - 9
     - in
     - bits 7:0 ``clk``, bit 8 ``ring_clk``
     - south
     - 40% of its clock period (3.47 ns, 20 ns)
     -
     - Scan chain inputs
   * - ``scan_out``
     - 9
     - out
     - bits 7:0 ``clk``, bit 8 ``ring_clk``
     - south
     - 40% of its clock period (3.47 ns, 20 ns)
     - not specified
     - Scan chain outputs

Each reset is asserted asynchronously and released through its own
synchronizer.

Sample port
-----------

The channelizer sends one sample a cycle with ``smp_valid`` high, in the
carrier order 0, 1, 2, 3, repeated. After reset the order may start at any
carrier. The port has no ready signal, so the block
takes every valid sample. A cycle with ``smp_valid`` low is a gap in which no
carrier advances, and the next valid sample continues the order. A sample whose
``smp_carrier`` breaks the order is filtered with the wrong neighbours. The
block does not detect it.

``smp_sof`` asserted with a sample of carrier ``c`` marks that sample as sample
0 of slot 0 of carrier ``c``. A slot is 2,048 samples of its carrier and a frame
is 64 slots. Until its first ``smp_sof`` after reset a carrier has no slot
timing and starts no burst. A later ``smp_sof`` restarts the count. A burst
whose window has already started is then completed. A burst that was armed but
had not started may be served or discarded: a slot start clears only the armed
burst of its own slot parity, so a window whose start sample came just before
the ``smp_sof`` is served in an odd slot and discarded in an even one. While the ``clk`` domain is in reset, samples
are dropped.

Symbol port
-----------

A symbol is transferred at a rising edge of ``clk`` at which ``sym_valid`` and
``sym_ready`` are both high. The rules are:

* While ``sym_valid`` is high and ``sym_ready`` is low, ``sym_valid`` stays high
  and every ``sym_*`` output holds its value.
* ``sym_valid`` does not depend on ``sym_ready`` in the same cycle, because it
  comes from the output register.
* ``sym_ready`` may depend on ``sym_valid``. A demapper that raises
  ``sym_ready`` only after it sees ``sym_valid`` is served.
* ``sym_ready`` may be high or low while ``sym_valid`` is low. It has no effect
  then.

The output stage is a register with a one-entry skid buffer. The Farrow bank,
the loop pipeline and the buffer reads in flight stop in a cycle in which the
skid buffer is full, and only then. ``sym_ready`` low with no symbol waiting
stops nothing. A stop changes no symbol value.

Every backward-pass interpolant leaves as one symbol. The symbols of one burst
leave with ``sym_index`` counting down from ``L - 1`` to 0, and ``sym_last`` is
1 on index 0. Symbols of different carriers interleave in bank order, one
carrier in each of the four bank slots. The field values are defined in the
Coconut-BTR specification, section Symbols out. With ``sym_ready`` held high,
the targets in section Targets of that document hold.

Pass-through
------------

``mon_out`` presents ``mon_in`` two ``clk`` cycles later. The bus has no
handshake, and the block neither reads it nor changes it.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``, one byte a cycle. A frame is
one unbroken run of ``ring_in_valid``, and frames are separated by at least one
idle cycle. Requests and responses have seven bytes:

=====  ===================================================================
byte   contents
=====  ===================================================================
0      header: bits 7:6 type, bits 5:4 zero, bits 3:0 hop count
1, 2   register address, high byte first
3..6   data, most significant byte first
=====  ===================================================================

======  ===================================================================
type    frame
======  ===================================================================
0       read request (data bytes ignored)
1       write request
2       response: the address and the data read, or the request's data for a
        write (all 32 bits, also for a coefficient, which keeps 10)
3       error response: data bytes zero
======  ===================================================================

A node takes a request whose hop count is 0 and does not forward it. It
forwards every other frame one ``ring_clk`` cycle later, with the hop count of a
request reduced by one and a response unchanged. For a taken request the node
performs the access in the ``clk`` domain and then sends a response frame of
type 2, or of type 3 when the access fails. An access fails when the address
is not mapped, when a read-only register is written, or when the ``clk``
domain is in reset. A request frame of another length than seven bytes is
discarded without a response.

The controller must wait for the response before it sends the next frame, so a
response never meets a forwarded frame on ``ring_out``.

The node hands an access to the ``clk`` domain with a four-phase handshake,
and both ends reset to 0:

#. The node raises a level request and holds address, data and direction
   still.
#. The ``clk`` side sees the request rise through a two-flop synchronizer,
   captures the access once, performs it and raises an acknowledge.
#. The request falls after the acknowledge rises, and the acknowledge falls
   after the request falls.

Registers
---------

Addresses are 16 bits and data 32 bits. Reads of unused bits return 0, so a
coefficient reads back with bits 31:10 zero. An address not listed is not
mapped.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Address
     - Access
     - Reset
     - Contents
   * - 0x0000 to 0x00FF
     - R/W
     - none; not cleared by a reset, but an ``rst_n`` during a slot-table
       access can leave any entry undefined
     - Slot table entry ``{carrier[1:0], slot[5:0]}``, fields in the
       Coconut-BTR specification, section Slot table
   * - 0x0100 + 16c + m
     - R/W
     - root-raised-cosine table for ``T``
     - Coefficient ``m`` of carrier ``c``, bits 9:0 signed. ``m`` runs from 0
       to ``(T-1)/2``, and higher ``m`` is not mapped. A read returns the last
       value written.
   * - 0x0140 + c
     - R/W
     - 0x00000083
     - Loop gains of carrier ``c``: bits 3:0 ``kp`` (reset 3), bits 7:4 ``ki``
       (reset 8)
   * - 0x0144
     - R/W
     - 0x00000000
     - Carrier enable, bit ``c`` for carrier ``c``
   * - 0x0148 + c
     - R, write clears
     - 0x00000000
     - Drop count of carrier ``c``, bits 7:0, saturating. Any write clears it.
   * - 0x014C + c
     - R
     - not specified
     - Pass cycles of carrier ``c``'s last finished burst, bits 12:0
   * - 0x0150
     - R
     - 0xB7B0000D for ``T`` = 13
     - Identification: 0xB7B000 in bits 31:8, ``T`` in bits 7:0

The coefficient reset values are listed in the Coconut-BTR specification,
section Matched filter. Reset does not clear the slot table, but an ``rst_n``
during a slot-table access (an entry read at a slot start, a result write-back
or a ring access) can leave any entry undefined, so write every entry of a
carrier again before you enable it after ``rst_n``.

Concurrent requests
-------------------

Slot-table port
~~~~~~~~~~~~~~~

The sequencer's entry read, the result write-back and the ring share the one
port of the slot-table memory with fixed priority: entry read first, then
write-back, then ring. A request that loses waits and is served in the next
free cycle. A write-back writes bits 31:20 only. A ring write writes all 32
bits. The entry read of slot ``s`` of carrier ``c`` happens when sample 0 of
that slot is registered at the input.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Ring read of an entry whose write-back is waiting
     - The write-back is served first, and the read returns the new result in
       bits 31:20. A ring read served before the write-back was requested
       returns the previous result.
   * - Ring write to the entry of a slot that starts in the same cycle
     - The entry read is served first and returns the old contents, which the
       burst uses. The ring write follows and takes effect in the next frame.
   * - Ring write and write-back to one entry, both waiting
     - The write-back is served first and the ring write then replaces all 32
       bits, result included. If the ring write was served earlier, the
       write-back later replaces bits 31:20 only.
   * - Entry read and write-back to one entry
     - The entry read is served first. The two never disturb each other,
       because a burst uses bits 19:0 and the write-back writes bits 31:20.

Buffer write port
~~~~~~~~~~~~~~~~~

Up to two write streams of one carrier can be active at a time: the last words
of one burst and the first words of the next. They always go to different
buffers, because a buffer that is being written is not free. All streams of all
carriers share one write a cycle, which is enough for eight streams, so no word
is lost. The order in which words of different streams are written is free and
cannot be seen at the ports. A buffer is never written and read at one address
in the same cycle, because its reads start only after the burst is ready and it
is written again only after its release.

Configuration during a burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write never changes a burst in flight:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - When a write takes effect
   * - Slot table entry
     - The burst of a slot uses the entry read at the slot's start. A write that
       reaches the entry later is used in the next frame.
   * - Loop gains
     - The gains are captured with the entry at the slot's start and stay with
       the burst for both passes. A write applies to bursts whose slots start
       after it.
   * - Coefficients
     - A written coefficient is held pending and applied at the first slot
       start of its carrier at which the carrier has no burst armed from an
       earlier slot and none being searched or written. Filter outputs from
       sample 1 of that slot on use the new set, so every burst, its pre
       sample included, is filtered with one set of coefficients. A schedule
       in which a window always spans the carrier's slot start defers the
       change until a slot start is quiet.
   * - Carrier enable
     - Each carrier samples its enable at each of its slot starts.
   * - Drop count
     - Cleared by the write.

Burst without a free buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier's burst takes buffer 0 at its window start if that buffer is free,
else buffer 1. A buffer is free from reset and again from its release, which
follows the last interpolant of its burst's backward pass. A burst that finds
neither buffer free is dropped at its window start. Its carrier's drop counter
counts it, its slot entry's result is written with status 2 and offset, phase
and frequency 0, and it produces no symbol. Long stalls of ``sym_ready`` can
cause this, since they hold both buffers of a carrier, and so can a schedule
outside the rule of the Coconut-BTR specification, section Slot table, whose
window starts before the release of the carrier's burst two before it.

Two moments decide a drop, in port terms:

* A burst takes a buffer or is dropped 8 cycles after the edge that registers
  input sample ``4W + (T-1)/2`` of its slot for 13 and 15 taps, 9 cycles for 17
  to 21 taps.
* A buffer is free again for a window start from 5 cycles before its burst's
  last symbol is first offered on ``sym_valid`` (all filter lengths), or earlier
  when a stall holds that symbol back.

Resets
~~~~~~

Either reset can be asserted alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value: coefficients and
       gains to their defaults, enables off, drop counters 0, bursts in flight
       discarded, buffers free, ``sym_valid`` low. Reset does not clear the
       slot table, but an ``rst_n`` during a slot-table access (an entry read
       at a slot start, a result write-back or a ring access) can leave any
       entry undefined, so write every entry of a carrier again before you
       enable it after ``rst_n``. While the ``clk`` domain is in reset, samples
       are dropped and the ring node answers every request with an error
       response.
   * - ``ring_rst_n`` alone
     - The ring node is cleared. A frame in progress is lost without a
       response, and ``ring_out_valid`` is low. A request already handed to the
       ``clk`` domain is performed at most once. The ``clk`` domain runs on
       undisturbed.

The ring handshake keeps both resets from inventing or repeating an access:

* A reset of the ``clk`` domain is latched asynchronously into the ring domain
  and held until the node's request is low. The node then withdraws any request
  and answers it with an error response. An access answered this way was
  performed at most once. A slot-table write answered this way may therefore
  have taken effect or not.
* After its reset the ``clk`` side accepts a request only after it has seen the
  request low.
* After its reset the ring node ignores its input until it has seen
  ``ring_in_valid`` low, so it never decodes the middle of a frame as a header.
  A frame that is already running when the node leaves reset is neither
  decoded nor forwarded, and gets no response.

An access sent right after ``rst_n`` is released therefore gets either an
error response or a normal response. It is performed at most once, and a
normal response means that it was performed. A request whose last byte arrives
three ``ring_clk`` cycles or more after ``rst_n`` rises gets a normal response.
