Packer
------

The packer (``u_packer``, module ``era_packer``) turns the rows that the read
sequencer reads into the eight-word cycles on ``pcs_data``. It keeps the words
of the bursts in a ring of 64 words, plans each output cycle one cycle ahead
from word counts alone, builds the burst and idle control words, and re-checks
XON for every burst control word that has been placed. A burst that loses XON
before its control word transfers is cancelled here, and the packer also
retires the burst tags in the order in which they were allocated.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - use
   * - ``rd_valid``, ``rd_channel``, ``rd_tag``, ``rd_first``, ``rd_last``, ``rd_half``
     - in
     - 1, 6, 4, 1, 1, 2
     - the read slot t, which gives each tag its channel from its first read and the size of each row before it lands
   * - ``rb_valid``, ``rb_data``, ``rb_meta``, ``rb_channel``, ``rb_tag``, ``rb_first``, ``rb_last``, ``rb_half``
     - in
     - 1, 1024, 20, 6, 4, 1, 1, 2
     - the row of read slot t, in cycle t+2
   * - ``xon``
     - in
     - 64
     - XON vector of the calendar
   * - ``burst_short_words``
     - in
     - 7
     - BurstShort in words
   * - ``pcs_valid``, ``pcs_data``, ``pcs_ctrl``
     - out
     - 1, 512, 8
     - the output register, with data and control bits at zero while ``pcs_valid`` is low
   * - ``pcs_ready``
     - in
     - 1
     - the protocol layer takes the cycle
   * - ``read_room``
     - out
     - 1
     - registered, high when a read may be issued in this cycle
   * - ``retire_valid``, ``retire_sent``
     - out
     - 1, 1
     - registered, the oldest live tag retires as sent or as cancelled
   * - ``cancel_valid``, ``cancel_channel``, ``cancel_tag``
     - out
     - 1, 6, 4
     - registered, the channel's unsent bursts are cancelled, and ``cancel_tag`` is the oldest of them
   * - ``ev_cancel``
     - out
     - 1
     - one pulse for each cancelled burst, with its retirement

The unit has no parameter.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - size
     - contents
   * - word ring
     - 8 lines of 8 words (4096 bits)
     - one beat per line, a row going into an even line (first beat) and the odd line after it (second beat)
   * - burst queue
     - 4 entries of 29 bits
     - bursts whose first row has landed and whose control word is not yet placed, each with tag, channel, SOP, first line, usable words, complete flag, EOP_Format, XON and cancel flags
   * - current burst
     - 27 bits
     - the burst whose control word is placed and whose data is still to be placed, with tag, line and lane of its next word, usable words, EOP_Format and flags
   * - held EOP and spacing
     - 17 bits
     - an EOP_Format still to be sent, with its owner, and the number of words since the last burst control word (saturating at 127)
   * - tag table
     - 16 entries of 9 bits
     - live, sent and cancelled flags and the channel of each tag, and the retire pointer
   * - read record
     - 18 bits
     - the read of the previous cycle, with its cancel flag and the XON of its channel
   * - plan register
     - 130 bits
     - the next output cycle as counts, slot positions, line selects and EOP_Format fields
   * - output register
     - 8 slots of 65 bits, and 15 bits
     - the cycle on ``pcs_data``, and the slot, tag and channel of its burst control word

Each ring line, the plan register and each output slot has its own clock
gate.

The ring size follows from ``read_room``. A read issued in cycle t lands in
t+2, and ``read_room`` is registered, so when it is computed one row is in
flight and the next read lands three cycles later. Because ``pcs_ready`` may
fall at any time, no word may be counted as leaving before then. In steady
traffic the ring holds the two lines of the row being sent and the two of the
row that has just landed, so four lines, two in flight and two for the new
read need eight lines. With six lines, one read slot in five is lost and
128-byte packets leave at 6.4 data words per cycle, below the 7.25 that 394
Gb/s needs.

Output cycle
~~~~~~~~~~~~

An output cycle holds, in this order, the rest of the current burst, at most
one new burst control word followed at once by its first data words, and idle
control words in every other slot. The first control word after a burst
carries its EOP_Format, and every other control word carries ``0000``. A burst
that ends in slot 7 hands its EOP_Format to slot 0 of the next cycle, which is
then always a control word. When a burst ends and no other burst can start in
the same cycle, its EOP_Format goes out in an idle control word in that cycle.

.. list-table::
   :header-rows: 1

   * - end of burst
     - EOP_Format
   * - last beat with EOP, no error
     - ``1abc``, where abc is (64 - empty) mod 8 and ``000`` means eight bytes
   * - last beat with EOP and error
     - ``0001``
   * - last beat without EOP
     - ``0000``

A burst control word carries SOP when the first beat that its burst reads has
SOP, and the channel in bits 39:32. A beat counts with 8 - floor(empty / 8)
words when it has EOP, and with eight words otherwise. Only the beats that
``rb_half`` names and whose metadata is valid are taken.

One new burst per cycle is enough for throughput, because every burst takes at
least one row read and reads come at most once in two cycles. Bursts are packed
back to back across cycle boundaries, so a run of 128-byte packets takes 17
slots per packet, which is 7.53 data words per cycle.

Planning and timing
~~~~~~~~~~~~~~~~~~~

The packer works in two stages. In cycle n the planner computes the plan of
cycle n+1 from registered counts: how many words of the current burst go out
and from which line and lane, in which slot a new burst starts and how many of
its words follow, and where EOP_Format fields go. In cycle n+1 the formation
stage takes the words from the ring through multiplexers whose selects are
registered in the plan, builds the control words, and loads the result into
the output register. The planner's state advances only when the plan is taken,
that is when the output register is free or the plan is empty.

A word is usable by the cycle formed in n+1 if its row landed by cycle n-1, or
if its row landed in cycle n and is not the last row of its burst. A row that
is not the last is counted from ``rd_half`` in the cycle before it lands,
because its beats are full. The last row of a burst is counted from its
metadata when it lands, and becomes usable one cycle later.

.. list-table:: a burst that starts on an empty packer, read slot t
   :header-rows: 1

   * - cycle
     - step
   * - t
     - read of the first row, whose tag, channel, halves and channel XON are recorded
   * - t+1
     - the planner places the burst control word in slot 7 of the cycle formed in t+2
   * - t+2
     - the row is in the read registers and is written into the ring, and the control word is formed with SOP from the row's metadata
   * - t+3
     - the burst control word is on ``pcs_data``, and the first eight data words follow in t+4, or in t+5 if the row is the burst's last

The burst control word therefore leaves one cycle after its first row reaches
the read registers. A burst whose first row has already landed starts in the
earliest slot that spacing allows, right after the end of the current burst.

Rules
~~~~~

A burst control word is placed only when all of these hold:

- the channel's XON bit, registered one cycle earlier in the packer, is set
- the burst is not cancelled
- at least BurstShort words stand between the slot and the previous burst
  control word placed, also one that a cancel then turned idle, counting data
  and idle control words
- every row of the burst has landed, or at least 16 of its words are usable
  and its next row lands in this cycle or the next

The last rule relies on the read sequencer reading a burst's rows in
consecutive read slots, so that its data keeps pace with the output. If the
current burst still runs out of usable words before its end, the packer forms
no cycle until the words arrive, and ``pcs_valid`` is low meanwhile. No other
word is ever placed between a burst's words.

The spacing counts only the words of the cycles that the packer forms. After
a burst shorter than BurstShort, the packer therefore forms cycles of idle
control words until BurstShort is met, also when nothing is queued, so that a
later burst does not wait for the spacing. Otherwise a cycle without data,
control word or EOP_Format to send is not formed.

``read_room`` is set when the ring, counted from the first line still needed
by the plan or by the planner, has room for two lines for every read in flight
and two more, and when the burst queue has an entry for every first read in
flight and one more. The first line still needed is taken after the current
plan if that plan is taken in this cycle. ``read_room`` is low while
``core_busy`` is high.

XON re-check and cancel
~~~~~~~~~~~~~~~~~~~~~~~

XON is checked at three places, and each check uses ``xon`` of the current
cycle unless stated.

.. list-table::
   :header-rows: 1

   * - where
     - check
     - when it fails
   * - burst queue head
     - at placement, with XON registered one cycle earlier
     - the burst is not placed, and it is cancelled unless an unsent burst control word of the same channel is in the plan or output register
   * - plan register
     - every cycle in which the plan is not taken
     - the burst is cancelled and its words in the plan become idle control words
   * - output register
     - every cycle in which ``pcs_ready`` is low
     - the burst is cancelled, and its words in the output register become idle control words in place

A burst control word that is in the output register when ``pcs_ready`` is high
transfers in that cycle and is never cancelled. A cancel of channel c covers
every live tag of channel c that is neither sent nor already cancelled, and
every tag of channel c allocated in the cycle of the cancel or in the cycle in
which ``cancel_valid`` is high. ``cancel_tag`` is the oldest tag of the
cancel, counted from the retire pointer. The queues rewind the channel's read
position to that tag, and not to the oldest live tag of the channel, because a
sent tag stays live for two cycles after its control word transfers. The tag
is found both for the cancel that ``pcs_ready`` high allows and for the one
that ``pcs_ready`` low allows, and ``pcs_ready`` picks one, as it does for the
channel. At most one channel is cancelled per cycle. A second channel that
fails in the same cycle is cancelled in a later cycle, and its control word
may transfer in between.

When the output register is cancelled, the slots from the burst control word
to slot 7 become idle control words. The first of them keeps the EOP_Format
that the burst control word carried, and the others carry ``0000``. A later
control word in the same cycle can only be the one that carried the cancelled
burst's own EOP_Format, so it is cleared with them. This is the only change of ``pcs_data`` while
``pcs_valid`` is high and ``pcs_ready`` is low. In the plan register, the
cancelled burst's data and control words become idle control words when the
cycle is formed, and an EOP_Format of a cancelled burst becomes ``0000``, also
where it is held for the next cycle. Rows of cancelled bursts that are in the
ring are skipped, and rows still to land are not written.

Because the data of an output slot must change to an idle control word only on
an edge without a transfer, the select between the next cycle and the idled
words follows ``pcs_ready`` in the same cycle. ``pcs_ready`` reaches it through
one gate per slot, beside the clock-gate enables of the output slots and the
plan register and the control state of the planner and the tag table.

Tags
~~~~

Tags are allocated by the read sequencer at a burst's first read, in the order
0, 1, 2 and so on modulo 16 from reset. The packer retires the tag at its
retire pointer, one per cycle. A sent tag retires once its burst control word
has transferred, with ``retire_sent`` high, and ``retire_valid`` rises two
cycles after the transfer at the earliest. A cancelled tag retires when
no read of it is in flight or landing and no queue entry or unsent current
burst holds it, with ``retire_sent`` low and ``ev_cancel`` high. A tag that is
neither sent nor cancelled holds back the retirement of every later tag.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``xon`` falls for the channel of the burst control word in the output register while ``pcs_ready`` is high
     - the word transfers in that cycle, and later bursts of the channel are cancelled
   * - a first read of channel c in the cycle of a cancel of c, or while ``cancel_valid`` names c
     - the new tag is cancelled
   * - XON fails for the output register and for the plan register on different channels in one cycle
     - the output register's channel is cancelled first
   * - a cancel and the loading of a new plan in one cycle
     - the new plan is loaded with the cancel already applied
   * - a burst ends in slot 7 and is cancelled before the next cycle is formed
     - its held EOP_Format is dropped
   * - a row lands for a burst that is being placed in the same cycle
     - its words are added before the burst becomes the current burst
