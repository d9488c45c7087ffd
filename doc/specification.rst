Brenta-ERA specification
========================

Brenta-ERA is the Interlaken egress rate adapter of the NPU. It takes 512-bit
packet beats from the packet buffer on its west edge, keeps them in per-channel
queues in a shared buffer of SRAM macros, and sends them to the transmit
protocol layer on its east edge as Interlaken bursts of eight 64-bit words per
cycle. A channel starts a burst only when it has data, its token bucket allows
it and the far end has it at XON. The block is placed twice in the NPU, once
for each 16-lane Interlaken port, and is closed flat on ASAP7 with a metal
stack that ends at M7, at 850 MHz.

What is seen at the ports and registers is given in the interface document
(Brenta-ERA interface). This document gives the structure behind it, the
budgets and their derivation, and the floorplan and power grid.

Function
--------

The source offers one beat per cycle with its channel, SOP, EOP, empty-byte
count and error flag. Two beats of a packet make a row of 128 bytes. Rows are
taken from a free pool of 256 and linked into per-channel lists, and each row
is written in one cycle into sixteen single-port 256x64 macros (one 64-bit word
each) and one 256x32 macro that holds the metadata of both beats. Even cycles
write and odd cycles read, so one row can enter and one can leave every two
cycles, which matches one beat per cycle in and eight words per cycle out.

A channel is eligible when it holds queued data that no burst has claimed, its
credit is not negative, its XON bit is set, it is enabled and no burst of it is
being read. The picker chooses up to two eligible channels per cycle into a
burst queue of four. The read sequencer takes the bursts in order and reads one
row per read slot, ending each burst at BurstMax, at the packet's end or at the
last data queued. The packer turns the rows into burst control words, data
words and idle control words, eight per cycle.

The pacer holds each channel's token bucket. A burst is charged when its last
row is read, before the channel can be picked again. A channel whose credit is
negative is written into a 256-slot timing wheel at the tick at which its
credit is back to zero, and is released from there. The calendar maps the
received in-band flow-control bits onto channels and gives the XON vector. A
ring node on its own clock gives software access to the registers.

Throughput
~~~~~~~~~~

The input carries 512 bits per cycle, 435.4 Gb/s at 850.3 MHz. The output
carries eight words per cycle, of which a 128-byte packet in a burst of its own
takes 17 (one control word and 16 data words), so whole-row traffic leaves at
up to 16/17 of 435.4, or 409.8 Gb/s. A 256-byte burst takes 33 words, 422.2
Gb/s. The port's payload is 394 Gb/s (16 lanes at 25.78125 Gb/s is 412.5 Gb/s, of
which 64b/67b framing leaves 394.0), so the margin on 128-byte packets is 4%.
The packer may therefore waste hardly any output slot: it packs bursts back to
back across cycle boundaries and sends a partly filled cycle only when nothing
more is about to arrive.

Size
~~~~

``CHANNELS`` is 48. The plan estimated about 50,000 instances and allowed 48
to 64 channels, to be chosen at the first synthesis so that the count comes
nearest that figure. The design synthesizes to 106,561 cells (24,626 flops) at
64 channels and 94,957 cells (22,114 flops) at 48, so no value in the range
comes near the estimate, and 48 is the nearest. Each channel costs about 157
flops, and the shared structures (next-row table, ingress pairing, read
registers, the packer's word ring and output stage, the calendar) hold about
14,600. The planned size is therefore about 95,000 synthesized cells, with
26,020 um2 of cells and macros, and the core grows to match at the same
starting utilization. The counts and the run that made them are in the run
record synth-1.

Units
-----

The units, their instance names and the signals between them are listed in the
unit contract below. Each unit's own section follows.

.. include:: units.rst
   :start-line: 3

.. include:: spec/era_ingress.rst

.. include:: spec/era_buffer.rst

.. include:: spec/era_queues.rst

Buffer share at 64 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With an allowance of three rows, no setting at 64 channels keeps both a
guarantee and a reserve within the pool. The 64-channel block therefore has an
allowance of two rows, and its reset values are a guarantee of 1 and a reserve
of 8 (64 x 3 + 8 = 200). The loop is shortened at the source's end. A row may
not start after a single cycle of ``ing_afull`` at the pins, which is the
source's own rule, so ``row_allowed`` follows ``afull_d1`` alone and the
history flops ``afull_d2`` to ``afull_d4`` are not built. A source that keeps
the rule adds at most two rows to a channel after its bit rises. Rows are still
counted at the allocation, which already falls in the cycle in which the first
beat is decoded in the input register. Counting them at the input register
gains nothing, and counting them at the pins would put the row decode of the
ingress on the input path and still leave three rows within a four-cycle
breach rule.

Reserving the allowance only for channels whose ``ing_afull`` bit is low was
rejected. It gives the allowance back in the cycle in which the rows that it
covers start to arrive. It also makes the reservations depend on ``ing_afull``,
which depends on the pool rule, which depends on the reservations, so the pool
rule could toggle, and the bins could no longer count them. Channels at XOFF
that hold their share reserve nothing either way, so it would not help the
case that rules out a guarantee of 0.

The reset share follows from the same loop. A channel that runs alone at the
output's rate must hold 7 rows when its ``ing_afull`` bit may rise. They cover
the rows that the output reads while the loop turns round: the bit's fall
reaches the pins, the source sends again, and the new row passes the ingress (9
cycles) before it can be read. The 48-channel reset values give exactly this
(10 - 3). The loop has the same length at 64 channels, so the reset share there
is 7 + 2 = 9 rows. A share of 8, where the bit rises at 6 rows, left a lone
channel at 387.1 Gb/s against the port's payload of 394 Gb/s, and 9 gave 409.8,
the output's limit for 128-byte bursts (run record bench-c64-share-1). The
share does not enter the bound ``CHANNELS`` x (``guarantee`` + 2) +
``reserve``.

The change is selected by ``CHANNELS`` > 48 in the queues (allowance, share
rule, bins, level and history) and in the registers (reset values of the
guarantee and the share), and the 48-channel netlist is unchanged. The
accounting above holds with 2 in place of 3. The level is ``guarantee`` + 2,
bin b counts the channels that hold b + 2 rows or fewer, the counter resets to
256 - 2 x 64 = 128, and ``ing_afull[c]`` rises at ``share`` - 2 rows.
``row_allowed[c]`` in cycle m is low when ``ing_afull[c]`` was high in cycle
m-2. The ingress and its latency are the same at both sizes.

.. include:: spec/era_picker.rst

.. include:: spec/era_packer.rst

.. include:: spec/era_pacer.rst

.. include:: spec/era_wheel.rst

.. include:: spec/era_calendar.rst

.. include:: spec/protocol_models.rst

Latency budgets
---------------

A beat or status word at the pins in cycle 0 is in its input register at the
end of cycle 0, which the tables count as cycle 1.

.. list-table:: Ingress, bound 10 cycles
   :header-rows: 1

   * - step
     - cycle
   * - first beat in the input register
     - 1
   * - second beat; row committed in the pairing register (or the half row, at the next write slot)
     - 2
   * - eligibility register sees the row
     - 3
   * - pick
     - 4
   * - read slot, the read issued after the write (at most one cycle of wait)
     - 5 to 6
   * - row at the read registers
     - 6 to 7
   * - packer places the burst control word
     - 7 to 8
   * - burst control word on ``pcs_data``
     - 8 to 9

The margin is one cycle. A source that pauses after the first beat costs
nothing more, because the first beat is then written and committed alone as a
half row.

.. list-table:: XOFF, bound 9 cycles
   :header-rows: 1

   * - step
     - cycle
   * - status word in the input register
     - 1
   * - status vector updated
     - 2
   * - XON register updated
     - 3
   * - eligibility sees XOFF, no new pick; the packer's re-check at placement and in the output register sees XOFF
     - 4
   * - last burst control word of the channel can transfer
     - 5, or 6 when a cancel of another channel takes cycle 4

A burst control word that waits in the output register with ``pcs_ready`` low
is re-checked in every cycle and cancelled if its channel has lost XON, so the
bound holds however long the protocol layer stalls.

Clocks and resets
-----------------

``core_clk`` (1.176 ns, 850.3 MHz) runs everything but the ring node, which
runs on ``ring_clk`` (10 ns). The two are asynchronous. In scan shift mode
(``scan_en`` high) both run at 10 ns.

The register access crosses in a four-phase level handshake. The ring node
holds the request (write flag, address and data), then raises a request level,
which is synchronized into ``core_clk``. The core captures the held request
when it sees the level, performs the access on its register bus, holds the
response and raises an acknowledge level, which is synchronized back. The ring
node captures the response when it sees the acknowledge and drops the request;
the core then drops the acknowledge. Neither side starts a new access until it
sees the other side's level low.

Each reset is synchronized in its own domain by two flops, and every other flop
has a synchronous reset from that synchronizer or none, because the kit's scan
flops have no asynchronous reset. A core reset drives the acknowledge low and
raises ``core_busy``, which stays high through the wheel sweep and is
synchronized into ``ring_clk``. While it is high the ring node answers requests
with an error, and an access in flight is abandoned and answered with an
error, so a request left high across a core reset is never served again. The
core also serves no request until it has seen the request level low after its
reset. A ring reset drives the request low and leaves the core running; the
core completes or drops the access in flight and returns its acknowledge to
low, and the ring node starts no new access until it sees that.

A core reset leaves the held response unchanged. The ring node may have seen
the acknowledge before the reset and capture the response after it, and the
response reaches the node's flops on paths that are timed to one core period
only. The handshake model therefore lets a capture at the first ring edge
after a core edge that changed the response take any value. With the response
held it finds no error. With a reset that loads an error response it finds a
read answered with error clear and a word other than its result, and ``make
model`` passes only when that run reports this trace. The models run outside
CI.

Test
~~~~

Clock gates (``era_clock_gate``, the kit's ICG) sit on the register banks with
an enable: each channel's queue and pacer state, the ingress beat registers,
the read registers, the packer's FIFO and output stage, the calendar and the
register file. Their test enable is ``scan_en``. Full scan uses the kit's SDFH
flops, swapped in after the floorplan and stitched by location after global
placement. Once the clock tree is built, the flops of each chain are ordered
again so that consecutive flops share a leaf buffer or a clock gate wherever
the chain allows. Chains stay within one clock domain, end on no
synchronizer's first stage, and hold at most 360 flops, so that flops added by
an ECO still fit under the limit of 400.

``scan_en`` is static within a test pattern. The tester changes it only
between shift and capture, either with both clocks stopped or, at the 10 ns
test rate, no sooner than 2 ns after a rising edge of either clock and no
later than 4 ns before the next one. Inside the block it must reach every scan
flop and clock gate within 3 ns. The latest clock arrival at any register plus
its hold time is under 0.4 ns, so no register can take a change at the edge
that it follows, and ``scan_en`` has no hold requirement. The sign-off modes
hold it constant (0 in functional mode, 1 in shift mode). The layout flow
times only its 3 ns settling, and builds its buffer tree for slew,
capacitance and fanout.

Macro views and estimates
-------------------------

The SRAM and register file macros (``fakeram_256x64``, ``fakeram7_256x32``
and ``fakeregfile_128x64``) have Liberty for the typical corner only, and
their power is partly assumed. Every figure that rests on these views or on
the assumed power is an estimate, and is marked as one wherever it is
quoted. The figures below name the sign-off run that made them.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - figure
     - rests on
     - figure
   * - setup and hold on paths that start or end at a macro pin
     - the typical view, used unchanged at SS and FF, with an early and late
       cell derate of 10% on the macros instead of the common 5% (the
       common constraints)
     - worst setup +70.1 ps at SS (into wheel bank 0), worst hold +14.7 ps
       at FF (into data word 1), signoff-2
   * - setup WNS of the block at SS
     - its worst path (inside the pacer) touches no macro, but in
       signoff-2 the worst macro path was only 1.5 ps behind the worst path
     - +67.3 ps, signoff-4 (1.0) and signoff-7 (1.1)
   * - hold WNS of the block at FF
     - its worst path is a port input path (``ring_in_data[4]``) without a
       macro; the worst hold into a macro pin is +15.0 ps (signoff-7)
     - +10.9 ps, signoff-7 (1.1); +1.9 ps on a scan input, signoff-4 (1.0)
   * - power at TT, workload
     - the macros' Liberty power for the workload (51.6 mW), and the
       assumed power of the locked limits added to each macro: 4 mW for each
       ``fakeram_256x64``, 2 mW for ``fakeram7_256x32`` and 3 mW for each
       ``fakeregfile_128x64``, 72 mW in all
     - 148.7 mW, of which the macros 123.6 mW, signoff-4; 148.8 mW,
       signoff-7
   * - static IR drop at TT
     - the same power per macro instance (each wheel bank 7.7 mW, for
       example), placed at the macro
     - VDD 1.60%, VSS 1.68%, signoff-4 and signoff-7

The macro part of the power counts both terms. If the assumed figures are
meant as each macro's whole power, its Liberty power is counted twice, and
the total is high by up to 51.6 mW. Figures derived from these are estimates
too: the supply current and the M7 width in the floorplan notes, and the
share of the IR drop left to the top in the integration notes.

Post-route timing ECO
---------------------

The block keeps a hold margin of +10 ps at every corner and in both modes,
after the 8 ps hold uncertainty, on sign-off's extraction of the routed
layout. A top that times the two copies flat builds its own clock arrival,
and hold inside a block has read 4 to 6 ps worse there than in the block
alone. The flow repairs hold at global route with a 10 ps margin on
estimated parasitics, and the extraction takes up to 8 ps of it back, so the
margin is restored on the routed layout by a timing ECO (``make eco``),
which is also the base of the block's later timing ECOs.

The ECO starts from the flow's routed layout, unchanged, and works in
rounds. A round extracts the layout with the kit's rules, as sign-off does,
and times it at SS, TT and FF in functional mode. Functional mode times
every scan input as well, because the SI hold arc of the scan flop does not
depend on SE. Shift mode is left to sign-off: with ``scan_en`` at 1 every
clock gate's SE is held high, and the timer then passes no rising edge
through the gates.

Every endpoint whose hold slack is under +11 ps at any corner gets a delay
cell (``HB1xp67`` to ``HB4xp67``, LVT), the smallest that takes it to
+15 ps. The picosecond above the goal covers the difference between the
ECO's timing and sign-off's on the same layout. The cell goes on the short
path's own branch: at the endpoint's data or scan input, or, where that
input also ends a long path, at the next cell input back along the short
path. An edit stands only if the worst functional setup at SS, late derate
in, through every pin of each net that it touches stays at the routed
start's worst setup (the bound, which is that start less 5 ps, and 5 ps for
the reroute) or does not change.

The new cells are legalized into free sites next to their pins with every
other cell locked, and the fill is placed again around them. No cell is
resized or moved. The touched nets are routed again (incremental global
route, then detailed route), the supplies are connected again, and the next
round starts from the extraction of that layout. Rounds stop when no check
is under +11 ps, after three at most, and the best routed round is kept.
The kept round must leave no hold check under +10 ps, keep setup at SS at
the bound or more and add no global-route overflow edge (the flow's bound is
five edges at 48 channels and ten at 64), or the stage fails. The flow's own final steps then write the final
database, DEF, netlist and GDS of the ECO'd layout.

Sign-off holds the ECO'd layout to the flow's (its ``frozen`` check on ports,
pins, pin order, outline, clock tree, placement and logic) and proves its
netlist equal to the synthesis netlist and to the RTL. A functional change
needs its own patch step, freeze and proof against the resynthesized
netlist.

Floorplan and power grid
------------------------

.. include:: floorplan_notes.rst
   :start-line: 3
