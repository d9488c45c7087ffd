Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, each working concrete cases through it. Every fault they could show is
listed below with its fix and the bench run or flow run that covers it. Runs
are named by the bench's ``+test`` argument. The second review's cases are
numbered S1 to S6. The review of the post-route timing ECO of release 1.1
gave E1 to E7, which are covered by layout and sign-off runs. The review of
the 64-channel derivative's plan gave D1 to D5, and its closure D6 to D8,
D9, D10 and D11. F1 to F5 are defects of the RTL of release 1.2 found at the ports
of both levels against the interface, each mended in release 1.3, and F6 is
one of release 1.3, mended in release 1.4.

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
   * - E1
     - A path at +6.0 ps hold at FF and +75 ps setup at SS gets one delay
       cell (about 10 ps at FF and 20 ps at SS with the late derate). A rule
       that only asks for setup slack above the added delay accepts it, and
       setup falls to +55 ps, under the +62 ps bound.
     - serious
     - An edit stands only if the worst functional setup at SS, late derate
       in, through every pin of each net that it touches stays at the bound
       and 5 ps for rerouting (+67 ps in release 1.1). The cell goes on the
       short path's own branch.
     - eco-1 (setup at SS before and after each round); signoff-6 and
       signoff-7 (setup at SS)
   * - E2
     - With one extraction, one edit pass and one route, the new nets have
       no extracted parasitics until they are routed, and the router moves
       neighbours and clock trunks, so an untouched endpoint at +12 ps can
       end at +5 ps.
     - serious
     - Rounds of extraction, timing, edits aiming at +15 ps and routing,
       until nothing is under the edit threshold and setup holds, at most
       three; the best routed round is kept.
     - eco-1 (checks under +10 ps by corner, mode and kind after each round)
   * - E3
     - An edit withheld by the setup guard leaves hold at +6.0 ps. With the
       +10 ps goal in the configuration, 1.1 reads ``SIGNOFF FAIL``, and a
       ``make signoff`` already moved to it signs nothing.
     - serious
     - ``make signoff`` moves to the ECO'd layout only once it passes. A
       check that three rounds leave under +10 ps is listed with its cause,
       and the goal is set at the figure reached, never below 1.0's.
     - signoff-6, signoff-7 and signoff-8; none was left under +10 ps
   * - E4
     - "No global-route overflow" fails even an empty ECO, because route-5
       already has three overflow edges.
     - minor
     - No overflow edge may be added, and the total stays within the bound
       of five.
     - eco-1 (overflow before and after); the round check and its failing
       case
   * - E5
     - A resize to a wider master overlaps a locked neighbour, the legalizer
       moves a cell of the start, and the frozen placement fails a correct
       ECO.
     - minor
     - A resize goes only to a master of the same or smaller width; the
       stage adds cells and resizes none.
     - sign-off's ``frozen`` check (signoff-6, signoff-7)
   * - E6
     - In shift mode ``scan_en`` holds SE at 1 on every clock gate, the
       timer then passes no rising edge, and the ECO's own timing leaves the
       gated registers, the worst hold endpoint among them, untimed.
     - minor
     - The ECO times scan-input hold in functional mode, where the SI hold
       arc does not depend on SE, and takes shift-mode figures from
       sign-off.
     - eco-1 (``scan_in[27]``'s endpoint in the stage's timing against
       sign-off's)
   * - E7
     - A freeze of the logic and a proof against the unchanged RTL reject
       any functional patch, so the stage cannot serve every later change.
     - minor
     - The stage serves timing ECOs only. A functional ECO adds its own
       patch step, freeze and proof against the resynthesized netlist.
     - none needed in 1.1
   * - D1
     - At 64 channels ``CHANNELS * (guarantee + 3) + reserve`` <= 256
       leaves guarantee 0, under which channels at XON starve behind twelve
       channels at XOFF filled to their share, or guarantee 1 with reserve
       0, which reserves every row from reset (fixed 4-row regions, R4).
     - serious
     - At 64 channels the almost-full loop is shortened at the source's
       end: a row may not start after one cycle of ``ing_afull``, the
       allowance is two rows, and guarantee 1 with reserve 8 gives 200.
       Selected by ``CHANNELS``; the 48-channel netlist is byte-identical
       and the ingress latency stays at 9 cycles.
     - ``bound`` at 64 channels (every channel filled at the reset values,
       breaches one to four cycles late against the window); ``isolation``
       at 64 channels (D6); ``latency`` at 64 channels (9 cycles)
   * - D2
     - ``make signoff`` signed only the block and CI ran only the
       derivative's bench, so a shared floorplan hook could put the
       derivative's macro row off the M4 grid with CI green.
     - serious
     - CI synthesizes and places the derivative in its own lane, with
       sign-off's early run and the floorplan and scan check on it.
       ``make signoff`` builds and signs both levels one after the other, each
       with its own log, and passes only when both do;
       ``LEVEL=brenta_era_c64`` or ``LEVEL=brenta_era`` signs one.
     - CI steps ``c64-gpl``, ``c64-early``, ``c64-check-floorplan`` and
       ``c64-function``; the release run of release 1.2 (Releases and
       status)
   * - D3
     - The ECO stage's floors were 1.0's: a derivative routed at less than
       +62 ps of setup at SS would have every delay cell refused.
     - serious
     - The derivative's setup bound is its routed start's SS WNS less 5 ps,
       never below 0, and its overflow bound its own global-route floor.
       Since release 1.4 the block's setup bound is taken the same way.
     - eco-c64-1 (bound +68.41 ps from a start of +73.41 ps) and
       eco-c64-2 (+85.94 ps from +90.94 ps), eco-3 (+52.91 ps from
       +57.91 ps); the bound's computation is tested on two start reports
       in CI
   * - D4
     - The plan's first power grid figures (72 mW of SRAMs, 146 mA) read
       with the derivative's 150 to 155 mW suggest a 45% jump in current.
     - minor
     - The derivative's figures are scaled from release 1.1's measured
       148.8 mW and 1.60/1.68% drop.
     - signoff-c64-1 and signoff-c64-2 (``power`` and ``ir``: 150.3 mW,
       1.69% and 1.72% in signoff-c64-2)
   * - D5
     - The plan read the cell count as within 1.5 times the estimate,
       which is 75,000, under even the 48-channel count.
     - minor
     - The locked setting is 100,000 and sign-off's bar 150,000
       synthesized cells.
     - synth-c64-1 (105,315 cells) and signoff-c64-1 (``size``)
   * - D6
     - A lone channel at 64 channels reached 387.1 Gb/s against the port's
       394 in ``isolation``: at the reset share of 8 rows its ``ing_afull``
       rises at 6 rows held, and the output drains the channel while the
       loop turns round.
     - serious
     - The reset share is derived from the loop: a lone channel at the line
       rate must hold 7 rows when its bit may rise, so the share is 7 plus
       the allowance, 10 at 48 channels (unchanged) and 9 at 64. Selected
       by ``CHANNELS``; the 48-channel netlist is unchanged.
     - bench-c64-share-1 (409.8 Gb/s at 9 rows); ``isolation`` at 64
       channels in sign-off's bench
   * - D7
     - With single-beat packets, a source that starts rows as late as the
       48-channel breach rule allows adds four rows to a channel after its
       ``ing_afull`` rises, not the three of the allowance. With the pool at
       its reserve the free rows run out, and channels below their
       guarantee lose beats, counted as breaches.
     - serious
     - At 64 channels the breach rule is the source's rule, and a channel
       takes at most two rows after its bit rises. At 48 channels the case
       is a known defect of release 1.1, described in the interface
       specification and listed as open; its fix is left for a functional
       ECO release.
     - ``late`` at both levels (bench-late-1: 4 rows and 18 packets lost at
       48 channels, a listed miss; 2 rows and none lost at 64)
   * - D8
     - A repair after the resize hook moved ``ing_ready``'s output buffer
       31 um from its pin, so the wire to the pin lay outside the timing
       view's arcs (up to 14.5 ps at SS).
     - serious
     - Detailed placement's site of each port buffer at its pin is kept,
       and a buffer that a later repair pulls more than 4 um off it goes
       back. The floorplan check measures every port buffer's distance on
       the final layout, with the levels' known misses listed.
     - route-c64-4 (no buffer pulled off, 1,251 of 1,260 at their pins,
       ``compare-views`` passing at both levels); the floorplan check's test
       case with a buffer 20 um from its pin
   * - D9
     - The timing-driven repair inside global placement buffered an
       unbuffered input itself, and its buffer, the only cell on the port
       net, stayed 130 um from its pin (2 inputs at 48 channels, 54 at 64),
       so the timing views lost that wire.
     - serious
     - The resize hook takes any buffer that is the only cell on a port net
       to its pin, as it takes the port buffers.
     - route-6 and route-c64-5 (floorplan check's port buffers). Hold
       repair at global route still puts its buffer on the port net of
       seven ``ing_data`` and four scan inputs at 64 channels, listed as
       misses in the floorplan check
   * - F1
     - A ``CH_RATE`` or ``CH_BURST`` write to a channel charged in every
       read slot never took effect, because its recheck was chosen only
       between two charges and then lost the issue slot to the next charge,
       and a second table write overwrote it.
     - serious
     - A charge of the staged channel commits the staged write, and takes a
       pending recheck of its channel, as a recheck would.
     - ``table_write`` at both levels (bench-defects-1)
   * - F2
     - At 64 channels the first beat after a core reset was dropped as a
       breach, because the almost-full history took the reset's all ones in
       the first cycle after the sweep.
     - serious
     - The history takes nothing from the first cycle after ``core_busy``
       falls, at both channel counts.
     - ``reset_first_beat`` at both levels (bench-defects-1)
   * - F3
     - With ``POOL_CFG.reserve`` below 3, a source that keeps the
       ``ing_afull`` rule lost up to three rows, those started between the
       pool rule's allocation and its bits at the pins.
     - serious
     - A reserve below 3 acts as 3 and reads back as written.
     - ``low_reserve`` at both levels (bench-defects-1)
   * - F4
     - After a burst shorter than BurstShort, a packet into an idle block
       waited for idle cycles that the packer formed only then, up to 17
       cycles against the bound of 10.
     - serious
     - The packer forms idle cycles until BurstShort is met, also with
       nothing queued.
     - ``short_latency`` at both levels (bench-defects-1)
   * - F5
     - A core reset rewrote the held register response while the ring node
       could capture it on an acknowledge seen before the reset, so a read
       could be answered with error clear and a wrong value.
     - serious
     - A core reset leaves the held response as it is, and only drops the
       acknowledge and raises ``core_busy``.
     - the handshake model and ``make model-handshake-reset-error``
       (specification, section "Protocol models"); a two-state simulation
       cannot show it
   * - F6
     - A ``CH_RATE`` write committed by a recheck, followed in the next cycle
       by a charge of the same channel, counted the new rate over every tick
       since the channel's last stored update, because the charge read the
       stored credit before the recheck's result landed. A channel whose
       rate was raised could send up to its allowance early.
     - serious
     - A charge that follows an operation of its own channel by one cycle
       starts from that operation's result, taken from stage 3 in stage 2,
       with its ticks counted from the operation's position.
     - ``rate_raise`` at both levels (bench-rate-1)
   * - D10
     - On the RTL of release 1.4 a row's read registers gathered in the
       corner east of the row, level with the macros, and their wires ran
       over the macros on M6, and hold buffers of the last macro's pins were
       legalised behind it. Global route overflowed 23 edges at 64 channels
       and 12 at 48.
     - serious
     - A soft blockage keeps global placement out of the corners east of
       both macro rows, and a hard strip of 25 um behind the last macro of
       each row leaves the channel mouth the nearest site for its pins.
     - route-7 and route-c64-6 (global route overflow and the layout
       pictures); the floorplan check's ``corners`` item
   * - D11
     - The timing-driven repair inside global placement rebuffers an input
       with a pair of inverters, and the first inverter, the only cell on the
       port net, stood 10 to 137 um from its pin (190 inputs at 48 channels
       and 160 at 64 in release 1.3). Neither the resize hook nor the
       floorplan check counted inverters, so the timing views lost those
       wires unseen. Hold and setup repair also put buffers on 95 input nets
       of the derivative, up to 120 um from their pins, on the RTL of
       release 1.4.
     - serious
     - An inverter that is the only cell on a port net counts as a port
       buffer in the resize hook, the kept sites and the floorplan check. A
       repair buffer that takes a port net after the tree's repair or the
       repair at global route moves to its pin.
     - route-7 and route-c64-6 (floorplan check's port buffers, 8 listed
       misses at each level, all scan pairs over the north macro row)
   * - D12
     - Release 1.4's timing views miss the block's own timing by more than
       3 ps at SS on three sampled ports. At 64 channels the ``HB1xp67``
       port cells of ``pcs_data[0]`` and ``scan_out[1]`` stand 3.4 and 4.1
       um from their pins, and the views leave their port nets out. At 48
       channels the worst setup path from ``pcs_ready`` runs through a full
       adder's arc from ``CON`` to ``SN``, which the router's Liberty writer
       leaves out.
     - serious
     - Open. ``compare-views`` stands in the pending list at both levels,
       and neither level is signed off. A port cell on the free site nearest
       its pin after the last repair closes the output arcs in a trial that
       is not on main; the ``pcs_ready`` arc has no cure in the flow.
     - signoff-11 and signoff-c64-5 (``compare-views``); views-trial-1
