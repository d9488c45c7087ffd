Brenta-ERA interface
====================

Brenta-ERA takes packet beats on its west edge, queues them per channel and
sends them as Interlaken bursts on its east edge. This document gives what is
seen at the ports and registers, fully enough to verify the block from. The
internal structure is in the specification.

The core runs on ``core_clk``. Only the register ring node runs on
``ring_clk``. ``CHANNELS`` (48 to 64) is the number of channels; channel
numbers at or above it are invalid. The block is released at 48 channels as
``brenta_era`` and at 64 channels as ``brenta_era_c64``, and where the two
differ this document gives both.

Ports
-----

A transfer happens on a rising edge of the port's clock with valid and ready
both high. Every output is driven straight from a register. A cycle number in
this document counts edges of ``core_clk``; a signal "at the pins in cycle 0"
is sampled by the edge that ends cycle 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ing_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``ing_ready``
     - out
     - 1
     - core
     - the block accepts a beat
   * - ``ing_data``
     - in
     - 512
     - core
     - beat; byte k in bits 8k+7:8k, word j (8 bytes) in bits 64j+63:64j, word 0 first on the link
   * - ``ing_channel``
     - in
     - 6
     - core
     - channel of the beat
   * - ``ing_sop``
     - in
     - 1
     - core
     - first beat of a packet
   * - ``ing_eop``
     - in
     - 1
     - core
     - last beat of a packet
   * - ``ing_empty``
     - in
     - 6
     - core
     - with ``ing_eop``: number of unused bytes at the end of the beat (0 to 63)
   * - ``ing_error``
     - in
     - 1
     - core
     - with ``ing_eop``: the packet is bad
   * - ``ing_afull``
     - out
     - 64
     - core
     - per-channel almost full; bits at or above ``CHANNELS`` are held high
   * - ``pcs_valid``
     - out
     - 1
     - core
     - ``pcs_data`` holds eight words
   * - ``pcs_ready``
     - in
     - 1
     - core
     - the protocol layer takes the eight words
   * - ``pcs_data``
     - out
     - 512
     - core
     - eight 64-bit words, word i in bits 64i+63:64i, word 0 first
   * - ``pcs_ctrl``
     - out
     - 8
     - core
     - bit i is high when word i is a control word
   * - ``fc_valid``
     - in
     - 8
     - core
     - lane i carries one received control word's flow-control bits, lane 0 oldest
   * - ``fc_status``
     - in
     - 128
     - core
     - lane i in bits 16i+15:16i, the 16 in-band flow-control bits (1 is XON)
   * - ``fc_cal_reset``
     - in
     - 8
     - core
     - lane i: the control word's Reset Calendar bit
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 64
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 64
     - ring
     - ring word
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's address on the ring, strapped
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 64 (70 at 64 channels)
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64 (70 at 64 channels)
     - both
     - scan chain outputs; 0 until the chains are stitched in the layout

When ``pcs_valid`` is low, ``pcs_data`` and ``pcs_ctrl`` are zero. When
``ring_out_valid`` is low, ``ring_out_data`` is zero.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronized in
its own domain. A reset takes effect in its domain two to three cycles after it
is asserted, and ends two to three cycles after it is released. Either can be
asserted alone at any time. A reset must stay asserted for at least two cycles
of its clock.

A core reset empties every queue and returns every register, counter, pacer
state, wheel slot and the calendar status to its reset value. After the reset
ends, the core clears both wheel banks by a sweep of 128 cycles. From the time
the reset takes effect until the end of the sweep, ``ing_ready`` and
``pcs_valid`` are low, ``ing_afull`` is all ones, and register requests from
the ring are answered with an error. The cycle after the sweep, ``ing_ready``
may rise and the first beat can be accepted; ``ing_afull`` then shows the
empty queues.

A ring reset abandons the access in flight, if any, and leaves the core
running. The abandoned access may or may not have taken effect in the core,
and no response to it is sent. ``ring_out_valid`` is low during the ring reset
and for the two cycles after it. The first request after that is served
normally.

Ingress
-------

A packet is a run of beats on one channel from a beat with ``ing_sop`` to a
beat with ``ing_eop`` (one beat can carry both). Its length is
``64 * beats - empty`` bytes. Beats of different packets may interleave only at
row boundaries: after an even number of beats of a packet, or after its EOP.
A source that interleaves elsewhere breaks this interface and the result is
undefined.

``ing_ready`` is low during reset and the wheel sweep, and otherwise only when
the write slots cannot keep up with the beats offered, which happens only with
single-beat packets or beats that complete no row (for example a packet of one
beat followed by another). A sustained stream of packets of two or more beats,
each an even number of beats long, is accepted at one beat per cycle.

A channel is full when it holds its share of rows (register ``CH_CFG.share``).
A row is 128 bytes (two beats), and a packet always starts a new row. The
allowance A is the number of rows that may still reach a channel after its
``ing_afull`` bit rises, 3 at 48 channels and 2 at 64. ``ing_afull[c]`` is
high when channel c holds at least ``share - A`` rows, or when it holds at
least ``POOL_CFG.guarantee`` rows and the unreserved free rows are down to the
reserve that ``POOL_CFG.reserve`` sets. Each channel that holds fewer than
``guarantee + A`` rows reserves the difference (its guarantee and the
allowance), and the unreserved free rows are the free rows less the sum of
these reservations over all channels.

If ``ing_afull[c]`` is high at the pins in cycle t, the source transfers no
beat on channel c in cycle t+1 that starts a row. The beat that completes the
row in progress is allowed. A beat that waits at the pins with ``ing_ready``
low is judged in the cycle in which it transfers. A source that keeps this
rule never loses a beat, and channels that hold fewer than their guarantee are
never held off by others, as long as ``CHANNELS * (guarantee + A) + reserve``
is at most 256. Software that raises the guarantee must keep to this bound.

.. list-table:: Almost-full loop and buffer share
   :header-rows: 1

   * -
     - 48 channels
     - 64 channels
   * - rows counted
     - at the row's allocation, in the cycle in which its first beat is decoded in the input register (the cycle after the pins, unless the beat waits)
     - as at 48 channels
   * - cycles from a row's count to ``ing_afull`` at the pins
     - 1 by the share, 3 by the pool
     - 1 by the share, 3 by the pool
   * - breach: ``ing_afull[c]`` high at the pins in
     - each of the four cycles before the beat
     - the cycle before the beat
   * - allowance A
     - 3 rows
     - 2 rows
   * - reset values: guarantee, reserve, share
     - 2, 8, 10 rows
     - 1, 8, 9 rows
   * - ``CHANNELS * (guarantee + A) + reserve`` at the reset values
     - 48 x 5 + 8 = 248
     - 64 x 3 + 8 = 200

A row-starting beat that transfers in cycle t is counted in cycle t+1, and the
share rule raises ``ing_afull`` at the pins in cycle t+2. A source that keeps
the rule can still start rows in cycles t+1 and t+2, so it adds at most two
rows to a channel after the row that raised the bit, at either size. At 64
channels the breach rule is the source's rule itself. In the ``late`` run
(bench-c64-late-1), single-beat packets on every channel from a source that
keeps the rule exactly, with the pool at its reserve, add at most two rows
after a bit rises, lose no beat and hold off no channel below its guarantee.

At 48 channels the breach rule tolerates a source that starts rows until the
bit has been high for three cycles, up to cycle t+5. With packets of two beats
or more each row takes two cycles at the pins, and fewer rows fit in that
window. Single-beat packets are the worst case. The ingress takes
them in consecutive cycles while its input and skid registers have room, and
then one every two cycles, so a late source adds up to four rows (for example
in cycles t+1, t+2, t+3 and t+5), one more than the allowance. The extra row
comes from the unreserved rows. When many channels do this while the
unreserved rows are at the reserve, the reserve is used up and the pool runs
out of rows. Beats of channels below their guarantee are then dropped, and
counted in ``DROP_BREACH``, although their source kept the rule. The ``late``
run shows it (bench-late-1): with the bit high in up to three cycles before a
row starts, channels take up to four rows after the bit rises, and channels 0
and 1 lose 18 single-beat packets. This is a known defect of the 48-channel
block. A source that feeds it single-beat
packets must keep the rule above and not rely on the tolerance of the breach
rule.

Errors at the input, each counted in its own counter:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counter
   * - beat on a channel at or above ``CHANNELS``
     - the beat is dropped, and so is every later beat of that packet
     - ``DROP_CHANNEL``
   * - beat with ``ing_sop`` on a channel whose previous packet has no EOP yet
     - the open packet is ended with an error (see below), and the new packet is queued normally
     - ``FORCED_END``
   * - beat without ``ing_sop`` on a channel with no open packet
     - the beat is dropped, and so is every later beat up to its EOP
     - ``DROP_ORPHAN``
   * - beat that starts a new row on a channel whose ``ing_afull`` bit was high at the pins in each of the four cycles before it at 48 channels, or in the cycle before it at 64 (a breach of the rule above), or when no row is free
     - the beat and the rest of its packet are dropped, and the queued part of the packet is ended with an error
     - ``DROP_BREACH``

A packet ended with an error gets one extra data word of zeros after the last
data that was queued, and its EOP is sent with the EOP_Format for an error.

Egress words
------------

``pcs_data`` carries eight 64-bit words each cycle in which ``pcs_valid`` is
high, word 0 first. Each is a data word (``pcs_ctrl`` bit low) or a burst or
idle control word (``pcs_ctrl`` bit high), as defined in Interlaken Protocol
Definition, Revision 1.2, section on the burst and idle control words. The
block fills these fields and leaves the others at zero for the protocol
layer:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63
     - Control
     - 1
   * - 62
     - Type
     - 1 for a burst control word, 0 for an idle control word
   * - 61
     - SOP
     - 1 when the burst starts a packet (burst control words only)
   * - 60:57
     - EOP_Format
     - for the burst that ends just before this word: ``0000`` no end of packet, ``0001`` end of packet with error, ``1abc`` end of packet with abc valid bytes in its last word (``000`` is eight)
   * - 56
     - Reset Calendar
     - 0
   * - 55:40
     - in-band flow control
     - 0
   * - 39:32
     - Channel
     - channel number (burst control words), 0 in idle control words
   * - 31:24
     - multiple-use
     - 0
   * - 23:0
     - CRC24
     - 0

A burst is a burst control word followed by its data words, in order and with
no other word between them. The words of a burst may be split over several
cycles, and cycles with ``pcs_valid`` low may fall between them. Every slot
of a valid cycle that holds no data word holds an idle control word. The first
control word after a burst carries that burst's EOP_Format. Every other
control word carries ``0000``, except as the cancel rule below says. When a
burst ends and no further burst is ready, its EOP_Format is sent in an idle
control word at once, without waiting for more traffic. After a burst that
is shorter than ``BURST.short_words`` words, the block goes on sending idle
control words until the spacing below is met, also when nothing is queued, so
that a later burst does not wait for it.

A burst carries the data of one packet only. It holds at most BurstMax bytes
(register ``BURST.max_rows``, 128 bytes per row) and ends early at the end of
the packet, or at a read after which no more of the packet is queued
(cut-through). A burst that does not end a packet holds a multiple of 64 bytes.
Between two burst control words stand at least ``BURST.short_words`` words
(data words and idle control words).

Bursts of one channel leave in the order of its data. Bursts of different
channels may leave in any order that the picker and the pacer allow. Data that
leaves is the data that entered, byte for byte, with the last word of a packet
left as it was received (its unused bytes are sent as they came). The abc
valid bytes of a packet's last word are its lowest, bytes 0 to abc - 1, and
the protocol layer maps this byte order onto the link.

Picking
-------

A channel is eligible for a new burst when it holds queued data not yet in a
burst, its credit is not negative (or it is not paced), its XON bit is set,
``CH_CFG.enable`` and ``CONTROL.run`` are set, and it has no burst being read.
Up to two eligible channels are picked in each cycle, in round robin from the
channel after the last one picked. Both picks of one cycle are different
channels. A channel that is alone with data keeps its burst rate without new
picks: when its burst ends and nothing else waits, its next burst follows in
the next read slot if it is still eligible. Clearing ``CH_CFG.enable`` or
``CONTROL.run`` stops picks and continuations, and bursts already picked are
still sent.

Pacing
------

Each paced channel has a token bucket. Its credit in bytes grows by
``CH_RATE.rate`` (bytes per tick, 8 fractional bits) every wheel tick of
``WHEEL_TICK`` cycles, up to ``CH_BURST.allowance``. Each burst, once read,
takes 64 bytes from the credit for each half row (64 bytes) that it reads. The
half row that ends a packet counts in full, and a row whose packet ends in its
first half counts as two halves. A channel whose credit is negative is not eligible
until the tick at which its credit is back to zero; it is then eligible again
within two ticks. Over any interval of T ticks, a paced channel sends at most
``allowance + rate * T + BurstMax`` bytes. Bytes are counted when their burst
is read. At the pins, bursts read before ``pcs_ready`` falls may leave together
after it rises. Software writes ``CH_RATE.recip``, used to find the tick
without a divider, as ``floor(2^24 / rate)`` (rate in its 8.8 format), or
0xFFFF for rates of 0x0100 and below.

Flow control and the calendar
-----------------------------

Each valid lane of ``fc_valid`` carries one page of the calendar, in lane order
(lane 0 first). A lane with ``fc_cal_reset`` high carries page 0. Each other
valid lane carries the page after the previous valid lane's, counting to
``CAL_PAGES - 1`` and then back to 0. After a core reset, the next page is page
0. Lanes are ignored while the reset is in effect and are taken during the
sweep. Page p writes its 16 bits into entries 16p to 16p+15 of the status vector.
A calendar entry (``CAL_ENTRY``) names one channel or none. A channel's XON
bit is the AND of the status bits of every entry in the first ``CAL_PAGES``
pages that names it, and is 1 when no entry names it. The status vector
resets to all ones (XON).

XOFF bound: when a page makes a channel's XON bit 0 with its lane at the pins
in cycle 0, no burst control word of that channel transfers on ``pcs_data``
after cycle 9, as long as the bit stays 0.

Cancel: a burst whose channel loses XON before its burst control word has
transferred is cancelled. Its words that are already in the output register
become idle control words, of which the first keeps the EOP_Format that the
burst control word carried. A later control word in the output register that
carried the cancelled burst's EOP_Format gets ``0000``. Every younger burst of
the same channel is cancelled with it, wherever it is, and their data is sent
again later, from the oldest cancelled burst's first byte, with new burst
control words. The credit taken for cancelled bursts is given back. This is
the only way in which ``pcs_data`` changes while ``pcs_valid`` is high and
``pcs_ready`` low. A burst whose control word has transferred is never
cancelled.

Latency
-------

With the queue of a channel empty, the channel eligible in every other respect,
``pcs_ready`` high and no other traffic, the burst control word of a packet
whose first beat is at the pins in cycle 0 is on ``pcs_data`` in cycle 10 or
earlier, whatever pause the source leaves after the first beat.

Register ring
-------------

The ring carries 64-bit words in ``ring_clk``, one per cycle with
``ring_in_valid``. A word not addressed to this node is passed on unchanged
two cycles later (through the node's input and output registers).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - response
     - 0 request, 1 response
   * - 62
     - write
     - 1 write, 0 read
   * - 61
     - error
     - response only: the access was not done
   * - 60
     - overrun
     - response only: a request to this node was discarded since the last response
   * - 59:54
     - node
     - request: destination node; response: the answering node
   * - 53:48
     - tag
     - copied from request to response
   * - 47:32
     - address
     - register word address, copied from the request to the response
   * - 31:0
     - data
     - write data; read data in a read's response, write data in a write's, and zero in a response with error set

A request with response 0 and node equal to ``ring_node_id`` is taken off the
ring and answered by one response, sent in the first cycle in which no word is
passed on. All other words are passed on. The node serves one request at a
time: a request that arrives while an earlier one is unanswered is discarded,
and the next response has overrun set. A request that arrives two ring cycles
before a response leaves is discarded, and overrun is set in the response after
that one. A request is answered with error set,
and not performed, when the core is in reset or sweeping, or when the core
enters reset before performing it. A request that the core has performed when
it enters reset is answered either with its result and error clear or with
error set. Because the core's busy flag reaches the ring node through a
synchronizer, requests are still answered with error for up to three
``ring_clk`` cycles after the sweep ends. A request to an unmapped address is
performed as no operation and answered with error set and data zero. A write to a
read-only register is ignored and answered without error.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
ignore writes. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 31:8 ``0x455241``; 7:0 ``CHANNELS``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0 ``run`` (1): picking enabled
   * - 0x0002
     - ``BURST``
     - RW
     - 2:0 ``max_rows`` (2): BurstMax in rows of 128 bytes, 1 to 4, other values act as 4; 14:8 ``short_words`` (8): BurstShort in 8-byte words, 4 to 64, values outside act as the nearest limit
   * - 0x0003
     - ``WHEEL_TICK``
     - RW
     - 15:0 ``cycles`` (16): cycles per wheel tick, values below 4 act as 4
   * - 0x0004
     - ``CAL_PAGES``
     - RW
     - 3:0 ``pages`` (``ceil(CHANNELS/16)``): calendar length, 1 to 8; 0 acts as 1, above 8 as 8
   * - 0x0005
     - ``POOL``
     - RO
     - 8:0 ``free``: free rows (256 after reset)
   * - 0x0006
     - ``POOL_CFG``
     - RW
     - 3:0 ``guarantee`` (2 at 48 channels, 1 at 64): rows per channel kept free of others; 12:8 ``reserve`` (8): rows kept for beats in flight, values below 3 act as 3; the value that acts is the reserve of the pool rule and its bound (Ingress)
   * - 0x0008
     - ``DROP_CHANNEL``
     - RW
     - 31:0 counter (0)
   * - 0x0009
     - ``DROP_BREACH``
     - RW
     - 31:0 counter (0)
   * - 0x000A
     - ``FORCED_END``
     - RW
     - 31:0 counter (0)
   * - 0x000B
     - ``DROP_ORPHAN``
     - RW
     - 31:0 counter (0)
   * - 0x000C
     - ``CANCELS``
     - RW
     - 31:0 counter (0): bursts cancelled, each cancelled burst counted once
   * - 0x0100 + c
     - ``CH_CFG``
     - RW
     - 0 ``enable`` (1); 1 ``paced`` (0); 24:16 ``share`` (10 rows at 48 channels, 9 at 64; values below 4 act as 4)
   * - 0x0200 + c
     - ``CH_RATE``
     - RW
     - 15:0 ``rate`` (0x0100); 31:16 ``recip`` (0xFFFF); see Pacing
   * - 0x0300 + c
     - ``CH_BURST``
     - RW
     - 15:0 ``allowance`` (2048): credit cap in bytes
   * - 0x0400 + c
     - ``CH_STATUS``
     - RO
     - 8:0 rows held; 9 XON; 10 credit negative; 11 open packet
   * - 0x0500 + e
     - ``CAL_ENTRY``
     - RW
     - 6 ``none``, 5:0 ``channel``; reset: channel e for e below ``CHANNELS``, else none

A field reads back as written, and a value outside its range acts as stated.
In the channel registers (``0x0100 + c`` to ``0x0400 + c``), c is below
``CHANNELS``, and the addresses of other channels are unmapped.

Counters count up by one per event and hold at all ones. A ring write to a
counter sets it to the written value. When a ring write and a hardware update
meet on one register in one cycle, the ring write wins and that update is
lost. A write to ``CH_RATE``, ``CH_BURST`` or ``CH_CFG.paced`` of a channel
takes effect from its next charge; a channel's credit is set to its allowance
when ``paced`` goes from 0 to 1. A write to ``CAL_ENTRY`` or ``CAL_PAGES``
takes effect on the XON bits within two cycles. Changing ``BURST`` or
``WHEEL_TICK`` while traffic flows is allowed; each burst uses the value read
when it was picked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two picks in one cycle
     - always two different channels; the first is the first eligible channel in round-robin order, the second the next one after it
   * - a pick and a cancel of one channel in one cycle
     - the cancel wins: the channel is not picked in that cycle
   * - a schedule and a release of one wheel slot in one cycle
     - the slot is read first; a schedule is never written to the slot that is being read, nor to the next one (those bypass the wheel)
   * - a ring write and a hardware update of one register
     - the ring write wins
   * - two calendar entries that name one channel
     - the channel's XON bit is the AND of both status bits (XOFF wins)
   * - a row freed and a row allocated in one cycle
     - both happen; the freed row can be allocated again from the next cycle
   * - two flow-control lanes in one cycle that carry the same page
     - the later lane's bits win
   * - a beat that completes a row and a read of that row in one cycle
     - the read waits for the next read slot
