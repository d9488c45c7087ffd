Pacer
-----

The pacer (``u_pacer``, ``era_pacer``) keeps a token bucket for each channel
and tells the picker and the read sequencer, through ``credit_ok``, which
channels may start a burst. It holds ``CH_RATE`` and ``CH_BURST`` for every
channel, charges each burst when its last row is read, gives back the bytes
of cancelled bursts, and places a channel whose credit has gone negative on
the timing wheel at the tick at which its credit is back to zero.

All updates of the per-channel state go through one pipeline of four stages,
which takes one operation per cycle. Charges have a fixed slot in it and are
never delayed. The other operations wait for a free cycle.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - register bus
   * - ``cfg_rdata``
     - out
     - 32
     - registered read data, valid in the cycle after ``cfg_rd``
   * - ``ch_paced``
     - in
     - 64
     - ``CH_CFG.paced`` from ``u_regs``
   * - ``charge_valid``, ``charge_channel``, ``charge_bytes``
     - in
     - 1, 6, 10
     - a burst's last read in this cycle and its bytes, from registers of the queues
   * - ``refund_valid``, ``refund_channel``, ``refund_bytes``
     - in
     - 1, 6, 12
     - bytes given back on a cancel
   * - ``credit_ok``
     - out
     - 64
     - registered, 1 when the channel's credit allows a new burst
   * - ``sched_valid``, ``sched_channel``, ``sched_tick``
     - out
     - 1, 6, 8
     - registered, release the channel at wheel position ``sched_tick``
   * - ``sched_ready``
     - in
     - 1
     - the wheel takes the schedule in this cycle
   * - ``now_tick``
     - in
     - 8
     - wheel position
   * - ``release_valid``, ``release_map``
     - in
     - 1, 64
     - channels released by the wheel

Credit
~~~~~~

The credit of a channel is kept in bytes with 8 fraction bits, as a stored
value C and the wheel position s at which it was last brought up to date.
Its value at wheel position n is::

   credit(n) = min(allowance, C + rate * ((n - s) mod 256))

which equals growth by ``rate`` at every tick up to ``allowance``, applied
late. Each operation computes the credit at the current position, applies
its own change, caps the result at ``allowance`` and stores it with the
current position. The credit is negative when it is below zero.

.. list-table::
   :header-rows: 1

   * - operation
     - new credit
   * - charge of b bytes
     - min(allowance, credit) - b
   * - refund of r bytes
     - min(allowance, credit + r)
   * - recheck or scrub
     - min(allowance, credit)

The elapsed count (n - s) is kept correct by a scrub, which brings the
channels up to date in turn. The scrub is due after seven cycles without one,
goes first among the operations that wait, and loses at most one cycle to a
charge, so one runs at least every 10 cycles. Every channel is thus updated
within 640 cycles, 160 ticks of the shortest tick, inside the 256 positions
that the 8-bit stamp distinguishes. Any operation on the channel that the
scrub points at counts as that channel's scrub, since it brings the channel
up to date as well. Otherwise a channel charged in every read slot would hold
the scrub off for good.

A channel that is not paced has no stored credit (``armed`` is 0). Its credit
reads as ``allowance``, so when ``paced`` goes from 0 to 1 the credit starts
at the allowance.

Pipeline
~~~~~~~~

.. list-table:: a charge in cycle t
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - 1, issue
     - choose the operation, read the channel's state and registers, compute the elapsed ticks
   * - t+1
     - 2, credit
     - credit plus growth plus change, and its sign, which sets ``credit_ok`` and the waiting flag at the end of the cycle
   * - t+2
     - 3, cap
     - cap at ``allowance``, credit and stamp written back at the end of the cycle
   * - t+3
     - 4, schedule
     - ticks until the credit is back to zero, schedule sent at the end of the cycle

A charge in cycle t is therefore reflected in ``credit_ok`` from cycle t+2.
The charge has the issue slot whenever ``charge_valid`` is high. The other
operations are chosen a cycle ahead, in this order:

#. a scrub, when none has run for seven cycles
#. a recheck for a pending ``CH_RATE`` or ``CH_BURST`` write (see Registers)
#. the oldest refund or a recheck of a channel that is waiting for one, in
   turns when both wait

An operation chosen ahead never names the channel that is in stage 2 in the
cycle in which it would issue. An operation that issues while stage 3 holds
its channel takes the credit and stamp from stage 3 instead of the stored
ones. A charge can follow another operation of its own channel by one
cycle, whose result is not yet stored when the charge reads the state. The
charge then starts from that operation's result: its elapsed ticks count
from the operation's position, and stage 2 takes the credit from stage 3,
which holds that result in the same cycle. A rate or allowance that a
recheck has just committed therefore counts only from the recheck on. A
refund of the charged channel that is waiting to issue in that cycle is
added into the charge and leaves the queue.

While a channel is charged in every read slot, an operation of that channel
can be chosen ahead only between two charges, and it then meets the next
charge and does not issue. A charge therefore stands in for each of them. A
waiting refund is added into the charge as above, and the charge counts as the
channel's scrub and as its pending recheck. It also commits a staged table
write of its channel (see Registers).

Eligibility
~~~~~~~~~~~

``credit_ok[c]`` is 1 when channel c is not paced. A charge or a recheck
writes it with the sign of the new credit. A charge that leaves the credit
negative sets the channel's waiting flag and sends it to the wheel. While a
channel waits, its ``credit_ok`` stays 0 and only its release, a recheck or a
refund can set it again.

Stage 4 finds the number of ticks until the credit is back to zero without a
divider::

   ticks = ceil(ceil(deficit in bytes) * (recip + 1) / 2^16)

where ``recip`` is ``CH_RATE.recip``. For a rate of one byte per tick or more,
with ``recip`` written as ``floor(2^24 / rate)``, the result is never earlier
than the exact tick and at most two ticks later, usually at most one. The
schedule names position s + ticks, at most 252 ticks ahead. A schedule whose
position has already come when stage 4 computes it is not sent to the wheel:
the channel's ``credit_ok`` is set at once if the schedule is exact (below),
and the channel is rechecked otherwise.

A release from the wheel sets ``credit_ok`` at once, without a pass through
the pipeline, when the schedule was exact and the release comes at its tick.
A schedule is exact when it was not limited to 252 ticks, the rate is at
least 0x0100 (below that the 16-bit reciprocal saturates) and ``CH_RATE`` has
not been written since. The pacer keeps the position of each channel's latest
schedule (``due``) for this check, because an older wheel entry of the
channel can still arrive after a refund or a recheck has scheduled it again.
Every other release of a waiting channel is rechecked: the recheck computes
the credit and either sets ``credit_ok`` or schedules the channel again. A
channel slower than the wheel covers is thus released every 252 ticks and
rechecked until its credit is back.

In the unit testbench with ticks of 4 cycles, ``credit_ok`` rose at most 9
cycles after the tick at which the credit was back to zero. A refund that
brings the credit back takes effect a few cycles after it leaves the queue,
at most 30 cycles after its arrival with 16 refunds queued.

Schedules leave through a register with ``sched_valid``. A schedule that
stage 4 produces while the register is still waiting for ``sched_ready`` is
not dropped. The channel is marked for a recheck instead, which schedules it
again.

Refunds
~~~~~~~

Refunds wait in a queue of 16 entries and enter the pipeline in free cycles.
A refund of zero bytes, or of a channel that is not paced, is not queued.
One refund comes for each charged tag that retires cancelled, and tags
retire one per cycle, so up to 16 can arrive back to back while charges
and scrubs keep taking cycles. In the unit testbench, 16 refunds in a row
with a charge in every read slot left at most 12 waiting. An assertion checks
that the queue never overflows.

A refund of a waiting channel decides like a recheck, so a cancelled burst's
bytes make the channel eligible again as soon as the credit allows, not at
its earlier release.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - fields
     - reset
   * - ``0x0200 + c`` (``CH_RATE``)
     - 31:16 ``recip``, 15:0 ``rate``
     - ``0xFFFF0100``
   * - ``0x0300 + c`` (``CH_BURST``)
     - 15:0 ``allowance``, bits 31:16 read as zero
     - 2048
   * - ``0x0400 + c`` (``CH_STATUS``)
     - 10 credit negative, the complement of ``credit_ok[c]``
     - 0

Channels at or above ``CHANNELS`` are not held, and their addresses are
unmapped. A write to
``CH_RATE`` or ``CH_BURST`` is held in a staging register. It takes effect
in the cycle in which a recheck or a charge of its channel issues, within a
few cycles. Either operation brings the credit up to date at the old values,
so the new ones count from then on, and a channel whose credit is still
negative is scheduled again with the new reciprocal. A read in those few
cycles returns the old value. Ring writes come tens of cycles apart, and an
assertion checks that a second table write never arrives before the first has
taken effect.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - size per channel
     - reset
   * - ``rate``, ``recip``
     - 16 + 16 bits
     - 0x0100, 0xFFFF
   * - ``allowance``
     - 16 bits
     - 2048
   * - credit C
     - 25 bits, signed, 8 fraction bits
     - none (read as ``allowance`` until armed)
   * - stamp s, ``due``
     - 8 + 8 bits
     - none
   * - ``armed``, ``credit_ok``, waiting, exact, recheck pending
     - 5 flags
     - 0, 1, 0, 0, 0

The common part holds the staging register, the refund queue (16 x 18 bits),
the scrub pointer, the chosen operation and the stage registers. A channel
whose ``paced`` bit is 0 has its flags held at their reset values.
