Queues
------

The queues (``u_queues``, module ``era_queues``) own every per-channel
structure of the block: the free pool of 256 rows, the row lists of the
channels, the counts behind ``has_data`` and ``ing_afull``, and the read
sequencer with its burst tags and row retirement. The parameter ``CHANNELS``
sets the number of channels.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - use
   * - ``run``, ``burst_max_rows``, ``pool_guarantee``, ``pool_reserve``, ``ch_enable``, ``ch_share``
     - in
     - 1, 3, 4, 5, 64, 64 x 9
     - configuration from the registers
   * - ``cfg_rd``, ``cfg_addr``, ``cfg_rdata``
     - in, in, out
     - 1, 16, 32
     - ``POOL`` and ``CH_STATUS`` bits 8:0, registered, in the cycle after ``cfg_rd``
   * - ``alloc_valid``, ``alloc_channel``
     - in
     - 1, 6
     - a row is taken for the channel in this cycle
   * - ``alloc_row``, ``alloc_ok``
     - out
     - 8, 1
     - head of the free pool and a row is free, from registers
   * - ``row_allowed``, ``ing_afull``
     - out
     - 64, 64
     - registered, and ``ing_afull`` drives the pins
   * - ``commit_valid``, ``commit_channel``, ``commit_halves``, ``commit_eop``
     - in
     - 1, 6, 2, 1
     - halves of the channel's open row are committed
   * - ``write_slot``
     - in
     - 1
     - slot phase of the buffer
   * - ``bq_valid``, ``bq_channel``, ``bq_pop``
     - in, in, out
     - 1, 6, 1
     - head of the picker's burst queue, taken in this cycle
   * - ``burst_done``, ``burst_done_channel``, ``has_data``
     - out
     - 1, 6, 64
     - to the picker, ``has_data`` registered
   * - ``rd_valid``, ``rd_row``, ``rd_channel``, ``rd_tag``, ``rd_first``, ``rd_last``, ``rd_half``
     - out
     - 1, 8, 6, 4, 1, 1, 2
     - the read of the read slot, to the buffer and the packer
   * - ``read_room``, ``retire_valid``, ``retire_sent``, ``cancel_valid``, ``cancel_channel``, ``cancel_tag``
     - in
     - 1, 1, 1, 1, 6, 4
     - from the packer, with ``cancel_tag`` the first tag that the cancel covers
   * - ``credit_ok``, ``xon``
     - in
     - 64, 64
     - for the continuation of a channel without a pick
   * - ``charge_valid``, ``charge_channel``, ``charge_bytes``
     - out
     - 1, 6, 10
     - a burst's last read in this cycle
   * - ``refund_valid``, ``refund_channel``, ``refund_bytes``
     - out
     - 1, 6, 12
     - registered, the charge of a cancelled burst given back
   * - ``core_busy``, ``test_en``
     - in
     - 1, 1
     - reset or sweep in progress, and the test enable of the clock gates

Rows and the free pool
~~~~~~~~~~~~~~~~~~~~~~

One table of 256 next-row pointers threads both the free pool and the row
list of every channel. Reset loads entry i with i+1, the pool head with 0, the
pool tail with 255 and the free count with 256. ``alloc_row`` is the pool head
and ``alloc_ok`` is high while the free count is not zero, both straight from
registers. An allocation pops the head and links the row behind the channel's
tail. The link is written on the edge after the allocation, and the successor
lookup of the read sequencer takes it from the pending link register in the
meantime. No link is written behind a tail that has gone back to the pool,
that is when the channel holds no row after the frees of the cycle. A free
pushes its row behind the pool tail. An allocation and a free in one cycle
both happen, and the freed row can be allocated from the next cycle.

Channel state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - contents
   * - tail, open, half open
     - 8 + 1 + 1 per channel
     - last row allocated, whether it still waits for halves, and whether its first half is committed alone
   * - rows held
     - 9 per channel
     - allocated and not yet freed, for ``CH_STATUS`` and ``ing_afull``
   * - parked read head
     - 8 + 1 + 1 + 2 per channel
     - next row and half to read, whether that row exists, and where its packet ends
   * - unread
     - 10 per channel
     - committed halves beyond the read head, in halves
   * - ``ing_afull``, its history, ``row_allowed``, ``has_data``
     - 1 + 4 + 1 + 1 per channel
     - registered flags
   * - next row, end of packet
     - 8 + 2 per row
     - the pointer table, and whether the row's packet ends in its first or its second half

The write-side registers (tail, open, half open, rows held) and the read-side
registers (parked head, unread) of each channel are clocked through a clock
gate each. The per-channel flags load in every cycle.

Every per-channel value that is read with a channel number as index has 64
entries, so that no read passes the end of its table. The entries at or
above ``CHANNELS`` repeat those of the channel 16 lower. No channel number at
or above ``CHANNELS`` reaches these reads, and the repeat keeps each channel
multiplexer as small as one of ``CHANNELS`` entries (``CHANNELS`` is 48 to 64).

Commits
~~~~~~~

Commits are counted in halves. A commit belongs to the channel's open row.
When the channel has no open row, it belongs to the row allocated for the
channel in the same cycle. A half committed alone counts one, the second half
of that row one more, and a commit of both halves two. A row whose packet ends
in its first half counts two, both when it is committed as one half with
``commit_eop`` and when it is committed as two halves. In the first case the
row's flag says that the packet ends in its first half, in the second that it
ends in its second half, and the packer then drops the second beat by its
metadata.

A commit in cycle t reaches the unread count, the row flags and the parked
heads on the edge that ends cycle t+1. A read in a read slot therefore uses
only halves committed two cycles or more before it, and the ingress has
written them by then. ``has_data`` also counts the commit of the cycle in which
it is loaded, so a commit in cycle t shows in ``has_data`` in cycle t+1.

Almost full and row allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ing_afull[c]`` is high when channel c holds at least ``share`` - 3 rows, or
when it holds at least ``guarantee`` rows and the unreserved free rows are
``reserve`` or fewer. Each channel that holds fewer than ``guarantee`` + 3 rows
reserves the difference, which is its guarantee and an allowance of three rows,
and the unreserved rows are the free rows less the sum of these reservations.
The share rule follows the allocations and frees of the cycle itself, so a row
allocated in cycle t shows in cycle t+1. The pool rule runs on registered
events and shows an allocation in cycle t+3. Bits at or above ``CHANNELS`` are
always high, and every bit is high while ``rst`` or ``core_busy`` is high. The
first cycle after ``core_busy`` falls still shows all ones.

The unreserved rows are kept in one signed counter of 11 bits, which reset
sets to 256 - 3 x ``CHANNELS`` with a guarantee of 0 in use. The reservation
level is ``guarantee`` + 3. An allocation of a channel that holds at least the
level takes one row from the counter, a free that leaves such a channel still
at the level or above gives one back, and allocations and frees below the level
only move rows between the free and the reserved count. Fifteen bins count the
channels that hold at most b + 3 rows, b = 0 to 14. Rows below the allowance
are reserved at every guarantee, so they need no bin. When
``POOL_CFG.guarantee`` changes, the guarantee in use moves towards it by one
in each cycle, and the counter moves by the bin at the step. That bin is taken
from its register, and the allocation or free of the same cycle is judged
against the new level, which gives the same count and keeps the bin update
off the path to the pool rule.

The allowance covers the rows that reach a channel after its ``ing_afull``
rises. A source that keeps the rule adds up to two rows. One that follows
``ing_afull`` within the four cycles of the breach rule adds more. With
single-beat packets, which the ingress takes in consecutive cycles while its
input and skid registers have room, it adds up to four rows, one more than
the allowance.
That case is a known defect of the 48-channel block, described with the
almost-full loop in the interface specification. A channel that reaches its guarantee while the pool
is low has ``ing_afull`` from the next cycle, and the rows still on their way
come out of its own reservation. The same holds for a channel that refills
through its guarantee while other channels hold many rows at XOFF, so every
channel that refills at the same time is covered. The reserve covers the rows
that channels at or above the level take while the pool rule itself is on its
way. The rule reaches the pins three cycles after the allocation that brings
the unreserved rows down to the reserve, and a source that keeps the rule can
add at most three rows after that allocation at either size and with any
guarantee. The ingress allocates in a read slot only when it allocated
nothing in the write slot before, and its input and skid registers hold two
beats at most. A ``POOL_CFG.reserve`` below 3 therefore acts as 3, which the
registers pass on as ``pool_reserve``, while the field reads back as written.
The guarantees hold when ``CHANNELS`` x (``guarantee`` + 3) + ``reserve`` is at
most 256, with the reserve as it acts. Beyond that bound, at 58 channels or
more, the largest guarantees can take the counter below its range.

A raise of the guarantee reserves at once rows that other channels may still
hold, so it should be made while the free rows cover it.

``row_allowed[c]`` in cycle m is low when ``ing_afull[c]`` was high in each of
cycles m-5 to m-2, the four cycles before the beat that is in the ingress
input register in cycle m, or when no row is free in cycle m. The history is
cleared while ``core_busy`` is high and takes nothing from the first cycle
after it, when ``ing_afull`` still shows the ones of the reset, so the first
beats after the sweep are no breach at either size.

Read sequencer
~~~~~~~~~~~~~~

The sequencer reads one row in each read slot (``write_slot`` low). It serves,
in this order, the burst being read, the head of the burst queue, and the next
burst of the channel whose burst has just ended. The last applies when the
burst queue is empty and that channel has unread halves, XON, ``ch_enable``,
``run`` and ``credit_ok``, which then already reflects the charge of the
previous burst. A read also needs ``read_room``, a free place in the
retirement FIFO and, for a new burst, a free tag. ``rd_valid`` and the other
read outputs are formed in the read slot from registers.

.. list-table:: A read from the read head of the channel
   :header-rows: 1

   * - read head
     - condition
     - ``rd_half``
     - halves
     - packet ends
   * - first half
     - the packet ends in the first half
     - 01
     - 1
     - yes
   * - first half
     - both halves committed and at least two halves left in the burst
     - 11
     - 2
     - if it ends in the second half
   * - first half
     - otherwise
     - 01
     - 1
     - no
   * - second half
     -
     - 10
     - 1
     - if it ends in the second half

``rd_last`` is high when the packet ends, when the burst reaches BurstMax, or
when no committed half is left after the read (cut-through). BurstMax is
``burst_max_rows`` x 2 halves, taken at the burst's first read. A burst that
starts at the second half of a row, after a cut-through read of the first
half, is one half shorter. It then ends at a row boundary, so every later burst
of the channel starts and ends at row boundaries, and a row whose packet ends
in its first half is never split between two bursts.

The channel being read keeps its read head in the sequencer's own registers.
After a read that finishes a row, the write slot that follows moves the head
through the next-row table, or marks it at the end of the list when no row is
linked yet. An allocation for the channel then places the head on the new row.
When the channel is released, its head goes back to its parked registers on
the next edge.

A burst that ends keeps the sequencer until another burst waits in the burst
queue. In every read slot until then, its channel is continued as a new burst
if it is eligible, so a channel whose data arrives in gaps needs no new pick
when more is committed. ``burst_done`` is sent for it in the read slot in which
the burst queue offers another channel, together with the pop of that burst
when its read can be made. A channel alone with back-to-back rows is read in
every read slot.

Tags and charges
~~~~~~~~~~~~~~~~

Each burst takes a tag at its first read, 0 to 15 in turn from reset. A tag is
in use from its first read until it has retired and its rows have left the
retirement FIFO, and a new burst waits while all 16 are in use. The tag table
holds the channel, the first row and half, the halves read and the halves
charged, and a sent and a cancelled flag. The halves read and charged reach
the table one cycle after each read. ``retire_valid`` retires the oldest tag,
as sent with ``retire_sent`` high and as cancelled otherwise.

At a burst's last read, ``charge_valid`` gives the channel and 64 bytes for
each half that the burst read. The half that holds the end of a packet counts
64 bytes too, because the queues do not hold its word count. A row whose
packet ends in its first half and that is committed as two halves counts 128
bytes.

Row retirement
~~~~~~~~~~~~~~

A read that finishes a row puts the row and its tag into a FIFO of eight
entries one cycle later. A row is finished when both of its halves are read, or
when its packet ended in its first half. The row at the head of the FIFO goes
back to the pool when its tag has retired as sent, from the cycle of that
retirement on, and the free takes effect one cycle later. A row of a cancelled
tag leaves the FIFO without a free, because it will be read again. A row whose
second half is still to come is never in the FIFO. Reads wait while the FIFO
is full.

A tag can retire as sent while its burst is still being read, because the
packer sends the burst control word once 16 words are usable. The sent flag
stays in the tag table until the tag is allocated again, which waits until
the tag has left the FIFO, so the rows that the burst reads after its
retirement are freed as they reach the head of the FIFO.

Cancel
~~~~~~

A cancel names the channel and ``cancel_tag``, the first of the channel's tags
that it covers. Older tags of the channel may still be live with their control
words already sent, and they stay as they are.

.. list-table:: A cancel in cycle t
   :header-rows: 1

   * - cycle
     - step
   * - t
     - the channel's live tags from ``cancel_tag`` on that are not yet cancelled are marked, a burst of the channel stops at once without ``burst_done``, and no read or pop is made for the channel
   * - t+1
     - the first row and half of ``cancel_tag`` and the halves read by the marked tags are registered
   * - t+2
     - the channel's parked head moves to that row and half, and its unread count grows by those halves
   * - t+3
     - earliest read of the channel, after a new pick

Each cancelled tag that was charged gives its charge back as it retires:
``refund_valid``, ``refund_channel`` and ``refund_bytes`` follow one cycle
after ``retire_valid``.

Rules kept by construction
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is read only while it holds the sequencer, which it gets from the
burst queue or by continuing its own burst, and the picker keeps it busy all
that time. Its burst is charged at its last read, and the next burst of the
channel starts at a read slot two cycles or more later, when ``credit_ok``
shows the charge (Design review, R5). Charges come only with reads, so there is
at most one charge in each read slot (R13). The rows come from the shared pool
under the share, guarantee and reserve rules above (R4). Rows go back to the
pool one by one, only after their burst's control word has transferred and the
row has been read (S1), and a half row waits for its second half (S2). A
cancel moves the read head back to the first cancelled burst, so the data of a
channel leaves in order (R2).

Reset
~~~~~

The synchronous reset rebuilds the pool, empties every list, clears the
counts, tags and FIFO, and sets ``ing_afull`` to all ones. The row flags, the
tag contents and the FIFO contents have no reset, because each is written
before it is read.

Registers
~~~~~~~~~

``cfg_rdata`` holds ``POOL`` (8:0 free rows) for address ``0x0005`` and
``CH_STATUS`` bits 8:0 (rows held) for ``0x0400`` + c with c below
``CHANNELS``, in the cycle after ``cfg_rd``, and zero otherwise.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an allocation and a free in one cycle
     - both happen, and the freed row can be allocated from the next cycle
   * - an allocation and a commit of one channel in one cycle
     - the commit belongs to the channel's open row, or to the new row when the channel has no open row
   * - a commit and a read slot
     - a half committed in cycle t is read in a read slot of cycle t+2 or later
   * - a cancel and a read, pop or continuation of its channel in one cycle
     - the cancel wins, and nothing is read for the channel
   * - a cancel and the retirement of one of the channel's tags in one cycle
     - the retiring tag is not cancelled
   * - cancels in consecutive cycles
     - each runs through its own three cycles, and the picker keeps each channel out until its restore is done
   * - the release of one channel and the pop of another in one read slot
     - both happen, with ``burst_done`` for the first and a new burst for the second
   * - an allocation for the channel being read while its head is at the end of its list
     - the new row becomes its head
   * - a change of ``BURST`` while a burst is read
     - the burst keeps the BurstMax taken at its first read
