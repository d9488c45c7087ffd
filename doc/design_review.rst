Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, each working concrete cases through it. Every fault they could show is
listed below with its fix and the bench run or flow run that covers it. Runs
are named by the bench's ``+test`` argument. The second review's cases are
numbered S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A burst control word waits in the output register with ``pcs_ready``
       low, its channel goes XOFF, and the burst starts when ready returns
       hundreds of cycles later, far beyond the 9-cycle bound.
     - serious
     - The word is re-checked against XON in every cycle that it waits. A
       burst that loses XON before its control word transfers is cancelled
       and its words become idle control words.
     - ``xoff`` (``FIGURE xoff_latency_cycles``)
   * - R2
     - XOFF cancels the first of two picked bursts of one packet and XON
       returns; the second burst is sent and the far end gets a packet
       without its start.
     - serious
     - A cancel takes every younger burst of the channel with it and returns
       the read position to the oldest cancelled burst's first half row. A
       channel has at most one burst being read.
     - ``cancel``
   * - R3
     - With toggle handshakes, a core reset alone replays the last register
       write, and a ring reset alone makes the core perform a spurious access.
     - serious
     - Four-phase level handshake, each side's reset drives its own line
       idle, neither side starts until it sees the other idle, and the ring
       node answers with an error while the core is in reset or sweeping.
     - ``resets``
   * - R4
     - Fixed per-channel regions cannot cover beats in flight, and holding
       ``ing_ready`` low for one full channel stalls all of them.
     - serious
     - Shared row pool with per-channel share, guarantee and reserve;
       packets interleave at row boundaries; a breach of almost-full drops
       the rest of the packet and is counted; ``ing_ready`` never falls for
       one full channel.
     - ``pool``
   * - R5
     - Charging at send lets one channel at zero credit be picked four times
       before the first charge lands.
     - serious
     - One burst per channel being read, charged at its last read before the
       channel can be picked again; a cancel refunds.
     - ``pacing``
   * - R6
     - A one-word flow-control input loses pages when the reverse link
       delivers several control words per cycle, and the page count then
       maps channels onto the wrong status bits.
     - serious
     - Eight flow-control lanes, mapped in lane order.
     - ``calendar``
   * - R7
     - With BurstShort at 64 bytes, short packets need more than two control
       words in one cycle, and the EOP of a partly filled last cycle is held
       back.
     - serious
     - Idle control words fill every slot without data, only the first after
       a burst carries its EOP_Format, and the limit of two per cycle holds
       for burst control words only.
     - ``bursts``
   * - R8
     - The source pauses two cycles after a packet's first beat, and the
       control word reaches the pins in cycle 11.
     - serious
     - A first beat whose partner is not in the input register a cycle later
       is written and committed alone as a half row.
     - ``latency`` (``FIGURE ingress_latency_cycles``)
   * - R9
     - Removing M8, V7, V8 and M9 alone leaves V9 and Pad, with vias that
       name M9, in the technology LEF.
     - minor
     - The stack set-up script removes every layer above M7 and every via
       and via rule that names one, and checks the result.
     - ``make test-stack``; the GDS layer check on every routed run
   * - R10
     - 20% of M7 per rail, fed at the strap ends, drops more than the whole
       3% budget on M7 alone.
     - minor
     - The drop is budgeted by layer, 13 mV on M7, with about 28% of the M7
       width per rail, placed mostly over the macro rows.
     - IR analysis with sources at the strap ends (floorplan notes);
       ``signoff`` ir on the routed layout
   * - R11
     - In one write-slot phase the ingress path took exactly 10 cycles.
     - minor
     - A row counts as committed in the pairing register.
     - ``latency``, both phases
   * - R12
     - Taps and SRAM hold buffers were missing from the instance count, and
       ``pcs_ready`` drives 521 register enables.
     - minor
     - Carried in the budgets. As built, ``pcs_ready`` is used within its
       cycle in the packer: it frees the output register, enables its clock
       gates, picks one of two cancel masks built ahead of it, kills held
       words in a cycle without a transfer (one gate a slot) and sets
       ``read_room`` for the read sequencer. It was kept there because
       registering it would put a cycle between the transmit layer's ready
       and the output register, which then needs a skid buffer of a whole
       beat (512 data bits and eight control bits) to keep full throughput.
       At SS after extraction its worst path (into
       ``u_packer.plan_tail_eop_dead``) has +70.6 ps, 3.3 ps behind the
       block's worst path (signoff-4); in route-4 it started the worst path,
       into ``u_packer.read_room_q`` at +68.6 ps.
     - first synthesis count; sign-off timing of the ``pcs_ready`` paths at
       SS (signoff-4)
   * - R13
     - Charges still in flight when the picker stops could overflow the
       wheel's schedule buffer and leave a channel negative for good.
     - minor
     - Charges come at most once per read slot, and a schedule that the
       wheel cannot take is held, never dropped.
     - ``pacing``
   * - S1
     - A burst's rows return to the pool when its control word transfers,
       before its later rows have been read, and ingress reuses one of them
       for another channel.
     - serious
     - A row returns to the pool only after it has been read in full and its
       burst's control word has transferred.
     - ``single`` (nearly empty pool, long bursts)
   * - S2
     - A half row is sent as a burst and freed while its second beat is
       still to come, and the late beat overwrites another channel's row.
     - serious
     - Commits and reads count half rows; a row whose second half is still
       to come is never freed.
     - ``single`` (second beat 20 cycles late while the pool churns)
   * - S3
     - A cancelled burst's EOP_Format stays in the next control word in the
       output register, giving the far end an end of packet with no data.
     - serious
     - A cancel also clears the cancelled burst's EOP_Format from the next
       control word, built or pending.
     - ``cancel``
   * - S4
     - A slow channel's next eligible time lies beyond the wheel's 256 ticks
       and wraps to an early slot.
     - serious
     - The schedule distance is limited to 254 ticks, and a released channel
       whose credit is still negative is scheduled again.
     - ``pacing``
   * - S5
     - A single active channel loses every second read slot and reaches only
       218 Gb/s.
     - serious
     - When no other burst waits, the read sequencer continues the same
       channel in the next read slot without a new pick, if XON and the
       credit allow.
     - ``single`` (throughput of one channel)
   * - S6
     - Channels held at XOFF fill the shared pool and raise every almost-full
       bit, so the channels at XON starve.
     - serious
     - Each channel is guaranteed a few rows; channels above their guarantee
       use only the unreserved remainder, and only they see the pool-wide
       almost-full.
     - ``pool``
