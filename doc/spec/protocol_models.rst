Protocol models
---------------

The ordering and replay rules of the burst pipeline and the register handshake
are checked by two Murphi models under ``model/murphi``, run with the Rumur
model checker by ``make model``. The burst model follows the pipeline cycle by
cycle with its tables, at the smallest size at which bursts of two channels,
their rows and their tags collide. The handshake model follows the messages
between the ring node and the core across their two synchronizers. Each model
explores every state reachable at its size, and a run passes only when no
check fails. ``make model`` runs outside CI, with one thread and a limit of
300 s for each model.

Burst pipeline
~~~~~~~~~~~~~~

``bursts.m`` advances the whole pipeline by one ``core_clk`` cycle per rule,
with write slots and read slots alternating. The inputs of each cycle are
chosen freely: the ingress action, ``pcs_ready``, the XON register bit of each
channel and, when a burst can start, BurstMax. The model holds these tables:

- the free pool, the row contents with their commit state per half, and the
  linked list of rows of each channel
- the read pointer of each channel (row and half)
- the tag table, live bursts oldest first, with channel, first half, halves
  read, the cancelled flag of the queues and the outcome seen by the packer
- the burst queue of four entries, the busy bits, the eligibility register and
  the two-cycle delay of ``burst_done`` into the busy bits
- the read sequencer with its burst being read and the continuation of a
  channel without a pick
- the read registers, two cycles after the read
- the packer FIFO, the output register with its XON re-check, placement with
  its XON check, the cancel, idle control words that carry a pending
  EOP_Format, and the retirement of tags
- the far end of the link, which rebuilds every channel's packets

The ingress commits at most one row or half row per write slot, for either
channel, with the first beat of a row alone as a half row and its second beat
later. A half row is completed before the other channel sends, as the
interface requires of the source. A row is allocated when its first half is
committed, and the free pool hands out its lowest free row, which reuses a
freed row sooner than the pool's own order does. Every beat carries a sequence
number of its channel, so data is tracked through the rows, the read
registers, the FIFO and the output register to the far end.

.. list-table:: Burst model sizes
   :header-rows: 1

   * - item
     - size
   * - channels
     - 2
   * - rows
     - 3
   * - tags
     - 3
   * - burst queue
     - 4 entries
   * - packer FIFO
     - 3 half rows (24 words)
   * - BurstMax
     - 1 or 2 rows, chosen for each burst
   * - traffic
     - channel 0 three beats, channel 1 one beat, in packets and rows of any split
   * - XOFF episodes
     - two on channel 0, one on channel 1, each at any time and of any length
   * - ``pcs_ready`` stalls
     - one, at any time and of any length

The checks are:

.. list-table:: Burst model checks
   :header-rows: 1

   * - check
     - fails when
   * - order and data
     - a data word reaches the far end out of its channel's sequence, twice, or outside a burst of its channel
   * - packet framing
     - a burst control word's SOP, or the EOP_Format of a control word, does not match the packet state at the far end
   * - row reuse
     - a free row is under a live tag or a read pointer, a row is freed under its channel's read pointer, or a half is read that is not queued
   * - retirement
     - a tag retires as sent while the queues hold it cancelled, or retires as cancelled without it
   * - XOFF bound
     - a burst control word transfers in the second or a later consecutive cycle in which its channel's XON register bit is low
   * - progress
     - queued data makes no progress for 24 cycles with ``pcs_ready`` high, every channel at XON and the link's stalls and XOFFs used up
   * - row return
     - a row is not free once every beat has reached the far end and every tag has retired

The XON register follows the pins by three cycles, so the XOFF bound of the
model stands for a last burst control word in cycle 3 after a page at the pins
in cycle 0. The model checks XON at placement in the cycle of the placement.
The packer checks it there one cycle late and plans each output cycle one cycle
ahead, which moves the last transfer to cycle 5, or to cycle 6 when a cancel of
another channel takes cycle 4. Both are well inside the bound of 9.

The model leaves out pacing and credit, ``CH_CFG.enable`` and
``CONTROL.run``, almost-full, breaches and the other input errors, the error
EOP_Format, BurstShort spacing and the word alignment of the eight output
slots. The output register carries one burst control word, one half row of
data or one idle control word per cycle, so two bursts never share an output
cycle. Throughput and the latency bounds are not checked. A second
``pcs_ready`` stall doubles the states and brings the run to 295 s, so the
model keeps one.

Register handshake
~~~~~~~~~~~~~~~~~~

``handshake.m`` has one rule per ``ring_clk`` edge and one per ``core_clk``
edge, with eight or nine core edges between two ring edges (10 ns against
1.176 ns). Each synchronizer resolves in one or two cycles of its receiving
clock, chosen at every edge. The ring node holds the request, raises the
request level once it sees the acknowledge low, and answers with an error
when it sees ``core_busy``. The core serves a request once it has seen the
request level low since its reset, raises the acknowledge with the response
held, and drops it when the request falls. Requests arrive at any ring edge,
and one that finds the node busy is discarded. A response waits while words are
passed on. A core reset and a ring reset can each be asserted at any edge of
their own clock and last any number of edges, and a core reset is followed by
the sweep of 128 cycles. A capture of the response at the first ring edge after
a core edge that changed it takes any error bit and any value.

.. list-table:: Handshake model sizes and checks
   :header-rows: 1

   * - item
     - value
   * - requests
     - 3
   * - resets
     - two core resets and two ring resets, in any order
   * - performed at most once
     - the core performs no request twice
   * - no spurious access
     - the core performs only a request that the ring node holds
   * - response
     - every response answers a request that waits for one and carries that access's result. Error is clear only for a performed access, and set only for an access not performed or overtaken by a core reset
   * - every request settles
     - from every state a state can be reached in which every accepted request is answered or was abandoned by a ring reset, and both levels are low

Results
~~~~~~~

Both models are compiled with ``cc -O2 -mcx16`` and run on one thread.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``bursts.m``
     - 971,417
     - 6,608,234
     - 145 s
     - no error
   * - ``handshake.m``
     - 2,764,931
     - 11,087,578
     - 30 s
     - no error
   * - ``handshake.m``, a core reset loading an error response
     - 23,874
     - 80,376
     - under 1 s
     - the trace of decision 12, as expected

Both models include the fixes below. The burst model was also run with one
rule broken on purpose at a time, to see that its checks fail:

.. list-table::
   :header-rows: 1

   * - rule broken
     - first check that failed
   * - a row is freed when its first half is sent, with the second half still to come
     - row reuse
   * - a cancelled tag frees its rows when it retires
     - row reuse
   * - no XON re-check in the output register
     - XOFF bound
   * - a cancel stops only the oldest burst of the channel
     - row reuse
   * - a cancel does not rewind the read pointer
     - packet framing
   * - a cancel leaves the channel's busy bit set
     - progress
   * - a cancel rewinds to the oldest live tag of the channel
     - retirement
   * - the packer drops a pending EOP_Format
     - packet framing
   * - no half is ever marked as sent
     - row return

The order and data check was not the first to fail in any of these runs,
because the row checks see a reused row before its data reaches the far end.

Decisions
~~~~~~~~~

The models had to fix these points, which the interface and the unit contract
leave open. They are to be carried into the specification.

1. A tag can retire as sent while its burst is still being read, because the
   burst control word leaves before the second row of a two-row burst is read.
   Rows read after that are freed as soon as they are read.
2. A cancel names the oldest tag that it cancels. The queues rewind the read
   pointer to that tag and mark it and the later live tags of the channel
   cancelled. A tag whose burst control word has transferred is never marked,
   although it stays live until it retires.
3. A sent tag retires two cycles after its control word transfers, a cancelled
   tag in the next cycle, and one tag retires per cycle.
4. A cancel takes effect in the queues, the picker and the packer in the cycle
   in which it is raised. A design that takes longer must keep the channel from
   being picked, continued or read until its read pointer is restored.
5. At most one channel is cancelled per cycle. A burst control word that fails
   its placement check in a cycle with another cancel waits in the FIFO.
6. A burst's length is fixed at its first read (the data queued then, up to
   BurstMax and the end of the packet), as the interface states. The read
   sequencer in the RTL extends a burst with halves committed while it is read,
   so either that sentence of the interface or the sequencer must change.
7. A new burst waits while every tag is live.
8. A cancel gives no ``burst_done``. The busy bit is cleared by the cancel.
9. The packer sends an idle control word with a pending EOP_Format as soon as
   its FIFO is empty, even while a read is in flight.
10. ``core_clk`` must run at least three times as fast as ``ring_clk``. The
    core then captures a raised request before the next ring edge, at which a
    ring reset can withdraw it.
11. The ring node's synchronizers of the acknowledge and ``core_busy`` are not
    reset, like the core's synchronizer of the request.
12. A core reset leaves the held response as it is and only drops the
    acknowledge and raises ``core_busy``. A ring edge that captures the
    response in the first ring cycle after a core edge that changed it can
    take any value, so the response must not change while the node may
    capture it.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below was found by a model before its fix, and each is
given as a run of the top-level testbench.

**Rewind to a sent burst.** The unit contract says that a cancel rewinds the
read pointer to the oldest live tag of the channel and marks the live tags
cancelled. A sent tag stays live for two cycles after its transfer, so the
rewind can land on a burst that has already left. In the model, channel 0
sends the first beat of a packet alone as a half row, and burst A carries it.
The second beat follows, and the channel continues with burst B. A's control
word waits in the output register with ``pcs_ready`` low. In one cycle
``pcs_ready`` rises and channel 0 loses XON, so A's control word transfers, and
B fails its placement check in the next cycle. The cancel marks A as well as B
and rewinds to A's first half, so A's 64 bytes are sent twice and A retires as
sent with its tag cancelled. The fix is decision 2, which adds the tag to the
cancel (``cancel_tag``, 4 bits, from the packer to the queues). This is a
fault in the unit contract. Testbench: a packet of 128 bytes on one channel
whose second beat follows the first after three cycles, ``pcs_ready`` low from
the first burst's control word on, then high in the cycle in which the
channel's XOFF reaches the XON register (the page at the pins three cycles
earlier, swept over four cycles on either side), and XON again ten cycles
later. The far end must get the packet once, and ``POOL.free`` must read 256
after the traffic.

**Rows read after the retire.** The first burst model took the unit contract's
rule for freeing rows as it stands, and a tag left the table when it retired.
The model then stopped on a two-row burst whose control word had left while
its reads waited for ``read_room``, because the sequencer read the second row
for a tag that had gone. Under that rule no live tag holds such a row, so it is
never freed. The fix is decision 1, a gap in the unit contract. Testbench:
``BURST.max_rows`` = 4, ``pcs_ready`` high, a 512-byte packet on one channel,
whose burst control word leaves before its third row is read. ``POOL.free``
must read 256 after the traffic, and again with ``pcs_ready`` low for eight
cycles from the burst's first read.

**Response changed by a core reset.** Under the rule that a core reset loads
an error response into the held response, the model stops in 23,874 states.
The core raises the acknowledge for a performed read, the node's
synchronizers see the acknowledge high and ``core_busy`` low, the core reset
takes effect at the last core edge before the next ring edge, and the node
captures the changing response and answers with error clear and a wrong
value. The fix is decision 12. ``make model-handshake-reset-error`` runs the
model under that rule and passes only when it finds this trace. A two-state
testbench cannot show the capture, so its run checks only the value.
Testbench: a ring read of ``ID``, with ``core_rst_n`` asserted between 0
and 24 core cycles after the core raises its acknowledge. The response must
carry the ``ID`` value or have error set.

**Ring reset during the sweep.** A ring reset cleared the ring node's
synchronizers, so for up to two ring cycles after it the node saw the core
neither busy nor acknowledging. After a core reset, a ring reset during the
sweep and a request in the first cycle after the ring reset, the node raised
the request level, then saw ``core_busy`` and answered with an error. The core
ended its sweep while the level was still high and performed the request. The
fix is decision 11. Testbench: a core reset, then a ring reset that ends one to
three ring cycles before the sweep ends (swept over that window), and a write
of ``CONTROL.run`` = 0 in the first ring cycle after the ring reset. If the
response has error set, ``CONTROL.run`` must still read 1.

**Ring reset with slow core clock.** With fewer than three core edges between
two ring edges, a ring reset can withdraw a request level that the core has
already synchronized, and the core then performs an access from the reset
request registers. This sets decision 10. It cannot occur with the specified
clocks, so there is no testbench run for it.
