Timing wheel
------------

The wheel (``u_wheel``, ``era_wheel``) counts wheel ticks and releases each
channel that the pacer has scheduled at the tick for which it was scheduled.
It holds 256 slots, one per tick position, each a 64-bit channel bitmap. Even
slots live in bank 0 and odd slots in bank 1 (``g_bank[0].u_ram`` and
``g_bank[1].u_ram``, each an ``era_regfile_128x64`` with one read and one
masked write port). Slot s is at address s[7:1] of bank s[0].

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``wheel_tick``
     - in
     - 16
     - cycles per tick from ``u_regs``, at least 4
   * - ``sched_valid``, ``sched_channel``, ``sched_tick``
     - in
     - 1, 6, 8
     - release the channel at wheel position ``sched_tick``
   * - ``sched_ready``
     - out
     - 1
     - a schedule is taken in this cycle if ``sched_valid`` is high
   * - ``now_tick``
     - out
     - 8
     - wheel position, registered
   * - ``release_valid``, ``release_map``
     - out
     - 1, 64
     - registered; the channels released in this cycle
   * - ``sweeping``
     - out
     - 1
     - registered; high from reset until both banks are cleared

Ticks and releases
~~~~~~~~~~~~~~~~~~

A cycle counter runs from 0 to ``wheel_tick - 1``. At its last count the next
cycle becomes the first cycle of a new tick, and ``now_tick`` advances by one
at that edge, modulo 256. A value of ``wheel_tick`` changed in mid tick ends
that tick once the counter reaches the new last count, or at once when the
counter is already past it.

In the first cycle of the tick whose position is n, slot n is read and, in
the same cycle, cleared by a write of zeros with a full mask. The macro
returns the old word for a read of the address being written. Its channels
appear on ``release_map`` with ``release_valid`` two cycles later, still in
tick n because a tick lasts at least four cycles. A release pulse is given
for every slot, even an empty one.

.. list-table:: release timing, tick n starting in cycle 0
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``now_tick`` is n; slot n read and cleared
   * - 1
     - read data from the bank
   * - 2
     - ``release_valid`` and ``release_map`` show the channels of slot n

Schedules
~~~~~~~~~

A schedule's distance is ``sched_tick - now_tick`` modulo 256, taken in the
cycle in which the schedule is written or bypassed. The distance decides its
path:

.. list-table::
   :header-rows: 1

   * - distance
     - path
     - released
   * - 2 to 252
     - single-bit masked write (mask and data bit at the channel) into the slot
     - when the slot is read
   * - 1
     - near bitmap (64 flops)
     - in the cycle after the first cycle of the next tick
   * - 0, 253 to 255
     - no storage
     - in the next cycle

A slot one tick ahead can be read in the next cycle, so a write to it could
land after its read. Such schedules therefore bypass the banks. The pacer
sends distances of 1 to 252 and keeps a schedule that is already due. A
schedule can become one tick nearer while it waits to be taken, so a
distance of 0 also occurs, and distances of 253 to 255 would be schedules
whose tick has passed. Releases from the near bitmap or of due schedules are
separate pulses on ``release_valid``, so a channel can be released twice in
one tick when it was scheduled twice.

Each bank has one write port, which the sweep and the slot clear take first.
A schedule whose bank is busy is kept in a holding register and written in
the next cycle, when the clear has finished. ``sched_ready`` is low while the
holding register is full, and the pacer keeps its schedule until it is taken.
Two schedules for the same slot and channel merge into one bit.

Sweep
~~~~~

A core reset sets ``sweeping``. In the 128 cycles after the reset ends, both
banks are written with zeros at addresses 0 to 127, one address per cycle.
The tick counter and ``now_tick`` stay at 0 during the sweep, so no slot is
read before it is cleared. ``sweeping`` falls in the cycle after the last
sweep write. The top level uses ``sweeping`` for ``core_busy``.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - size
     - reset
   * - cycle counter
     - 16 bits
     - 0
   * - ``now_tick``
     - 8 bits
     - 0
   * - slot banks
     - 2 x 128 x 64 bits (macros)
     - cleared by the sweep
   * - near bitmap
     - 64 bits
     - 0
   * - holding register
     - valid, channel, tick (15 bits)
     - empty
   * - sweep address and ``sweeping``
     - 7 bits and 1 bit
     - 0 and 1
