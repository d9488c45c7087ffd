Brenta-ERA verification
=======================

The block is verified by one self-checking testbench, ``brenta_era_tb``,
written from the Brenta-ERA interface document alone. It instantiates
``brenta_era`` as ``dut`` with its default parameters, or ``brenta_era_c64``
when it is built with the define ``BRENTA_ERA_C64``, drives every input and
checks every output in every cycle. A transaction-level reference model, the
package ``era_model_pkg``, holds what the far end must see.

The testbench works for any ``CHANNELS`` from 48 to 64. Every run reads
``ID`` through the ring as soon as the ring serves requests after the first
reset, fails unless bits 7:0 give the channel count of the design it was
built for, and takes ``CHANNELS`` from them. Channel ranges, reset values
(``share``, ``guarantee``, ``CAL_PAGES``, ``CAL_ENTRY``), the allowance A,
the breach window, the mapped ``CH_*`` addresses and the high bits of
``ing_afull`` all follow from it. Arrays are sized for 64 channels. When the
reset values of ``POOL_CFG`` break the pool bound
(``CHANNELS * (guarantee + A) + reserve`` at most 256), the testbench
lowers them before any traffic, and every ``POOL_CFG`` value that it writes
with traffic running keeps the bound.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at
10 ns with an unrelated phase. Once per ``core_clk`` cycle, at the falling
edge, the testbench samples the outputs of that cycle, sets the inputs of the
same cycle and then books the transfers of the cycle in the model. The ring
side does the same at the falling edge of ``ring_clk``. Because no input
changes near a rising edge, the same testbench runs unchanged on netlists with
zero-delay cells.

The model contains:

* the register file, with reset values, writable fields, mapped addresses and
  the effective values of ``BURST``, ``WHEEL_TICK``, ``CAL_PAGES`` and
  ``CH_CFG.share``;
* the calendar, with its page counter, status vector and XON vector;
* one queue of expected words per channel, built from the beats taken at the
  pins under the input error rules (invalid channel, forced end, orphan,
  breach), with the zero word and the error EOP_Format of packets ended with
  an error, and the credit that reading each word takes;
* the rows that each channel holds, as a lower and an upper bound;
* a checker of the words that transfer on ``pcs_data``.

The source sends packets on random channels and interleaves them only at row
boundaries. It starts a row on channel c only when ``ing_afull[c]`` was low
in the previous cycle, which is the latest that the rule allows, so every run
is a compliant source unless it breaches on purpose. The cycles of the reset
and the wheel sweep, up to the first cycle with ``ing_ready`` high, open no
breach window, because the first beat after the sweep can be accepted
whatever ``ing_afull`` showed before (interface, section "Resets"). The
testbench stops a run after 20 errors and has a watchdog of 400 us of
simulated time.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1

   * - output
     - check
   * - ``pcs_data``, ``pcs_ctrl``
     - zero while ``pcs_valid`` is low; each transfer is parsed word by word:
       control word fields, EOP_Format of the burst before it (and ``0000``
       everywhere else), SOP against the head of the channel's queue, data
       against the queue word by word, no data after the end of a packet,
       burst length at most BurstMax, non-final bursts a multiple of 64 bytes,
       at least ``BURST.short_words`` words between burst control words
   * - burst length
     - a burst of a packet that was queued whole before its channel could
       start holds exactly BurstMax, unless it ends the packet
   * - ``pcs_data`` while stalled
     - with ``pcs_valid`` high and ``pcs_ready`` low, the next cycle holds the
       same words, except a cancel: a burst control word and its data become
       idle control words in the same cycle (the first keeps its
       EOP_Format), a later control word may lose its EOP_Format; the
       channel must have lost XON in the last 12 cycles
   * - burst start
     - none for a channel whose XON bit has been 0 since more than 9 cycles
       after the page that cleared it; none for a channel that has been
       disabled, or with ``CONTROL.run`` clear, for more than 64 cycles after
       the write was answered
   * - burst progress
     - a burst that has delivered its EOP word is closed within 3 cycles with
       ``pcs_ready`` high; an open burst moves within 16 such cycles
   * - paced channels
     - a token bucket of its own, ticking every ``WHEEL_TICK`` cycles and
       capped at ``allowance + BurstMax + rate`` plus one rate for every 32
       cycles of pipeline, may never go below zero; it is charged as the
       pacer is, 64 bytes for every half row read, with the last row of a
       packet always charged in full (128 bytes)
   * - ``ing_afull``
     - bits at or above ``CHANNELS`` high in every cycle; all ones in reset
       and sweep; high when the lower bound of rows held has
       met the rule (``share - A``, or the guarantee with the unreserved free
       rows down to the reserve, at least 3) for 8 cycles, low when the upper
       bound has missed it for 8 cycles. The unreserved free rows are 256
       less the sum over all channels of the rows held or ``guarantee + A``,
       whichever is more. Channels that miss in the same cycle are reported
       in one line.
   * - ``ing_ready``
     - low in reset and sweep, high by 133 cycles after the release; at other
       times low only within 16 cycles of a beat that did not arrive as a
       row pair (single beat, late second beat, drop, forced end)
   * - ``ring_out_data``
     - zero while ``ring_out_valid`` is low; a word not taken is passed on
       unchanged exactly two ``ring_clk`` cycles later; any other word is the
       one response to the request in flight, with response, write, node,
       tag, address and overrun as specified
   * - ring responses
     - error set for a request that reaches the node while the core is surely
       in reset or sweeping; error clear for a mapped register once more than
       three ``ring_clk`` cycles have passed since the latest end of the
       sweep (cycle 132 after the release)

The rows held by a channel are bounded from the pins. The lower bound counts
rows with data that no transferred burst control word has covered, less
BurstMax plus one row while a burst of the channel is open. The upper bound
adds rows whose last word transferred in the last 16 cycles and one row for
every pending zero word, or whose zero word transferred in the last 16
cycles.

Register reads compare with the model. ``CH_STATUS`` is compared with the row
bounds seen during the access, and its XON and open-packet bits only when the
model has not changed them in the 8 cycles before the request.

Runs
----

Each run is selected with ``+test=NAME``, and a list of names separated by
commas runs them one after another in one simulation. Sign-off allows twelve
runs. ``late`` has a simulation of its own, so that its failure at 48
channels stands for itself alone, and ``cancel`` and ``calendar`` share one
(``+test=cancel,calendar``). The four directed tests of mended defects
(section "Directed tests of mended defects") run after existing runs in
their simulations. Together the twelve runs simulate about 235,000 core
cycles at 48 channels and 240,000 at 64, in about 15 s and 16 s
(``rtl_simulation_s`` of sign-off's bench check).

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks and figures
     - covers
   * - ``workload``
     - packets of 128 to 1024 bytes in whole rows on every channel at one
       beat per cycle, ``pcs_ready`` high
     - ``FIGURE payload_gbps`` over 4000 cycles after 800 cycles of fill,
       at least 394; ``ing_ready`` never low; all data delivered
     - throughput, activity for power
   * - ``latency``
     - single packets of 64 to 512 bytes into an idle block, pauses of 0, 1,
       2, 3, 6 and 20 cycles after the first beat, both write-slot phases,
       some channels paced with a full bucket
     - ``FIGURE ingress_latency_cycles``, worst first beat to burst control
       word, at most 10
     - R8, R11
   * - ``xoff``
     - XOFF pages on random lanes for busy channels; a burst control word
       held in the output register with ``pcs_ready`` low for 300 cycles,
       alone or with another channel, paced or not; XOFF and XON on busy
       channels with random ``pcs_ready``; sixteen channels spread over the
       range, each paced alone with an allowance of 64 bytes, whose 128-byte
       burst is held and cancelled, then resent, and which are paced again
       with an allowance of 512 bytes and given a 512-byte packet; every
       channel in turn paced at 1 byte per tick with an allowance of two
       bursts of BurstMax, sent a packet of that size, unpaced, paced again
       at once and sent another
     - ``FIGURE xoff_latency_cycles``, at most 9; ``CANCELS`` up by exactly
       one per held burst; a paced channel gets its charge back
       (``CH_STATUS`` credit bit clear, resumes within 40 cycles of XON),
       also when the charge had made its credit negative; a channel paced
       again starts from its allowance, so the 512-byte packet leaves within
       200 cycles, and so does the second packet of every channel, whose
       charge was the pacer's latest operation
     - R1
   * - ``cancel``
     - a 1024-byte packet with XOFF at 0 to 23 cycles after its first beat
       and XON four cycles later, with ``pcs_ready`` high, random, and beside
       other traffic; short packets of two channels held in the output
       register with BurstShort 32 bytes when one loses XON, the register
       held as soon as it has a burst control word of that channel with a
       control word after it
     - order, SOP and EOP per channel, nothing lost or repeated; at least one
       control word loses a cancelled burst's EOP_Format; ``CANCELS`` not
       below the cancels seen
     - R2, case 3
   * - ``pool``
     - one channel at XOFF filled with 64-byte packets beside 32 busy
       channels; three breaches of ``ing_afull`` in the middle of a packet;
       two thirds of the channels (32 of 48) at XOFF with traffic for all
     - payload of the others at least 394 Gb/s; ``CH_STATUS`` rows and
       ``POOL``; ``DROP_BREACH`` and the error end of each breached packet;
       every XON channel delivers data in every 600 cycles
     - R4, case 6
   * - ``pacing``
     - eight paced channels with backlogs and rates of 2.5 to 48 bytes per
       tick beside unpaced traffic; the top 24 channels with an allowance of
       128 bytes driven negative together; two channels with no allowance
       whose bursts take 256 and 342 ticks to pay back, with ticks of 4
       cycles; a channel flooded after 3000 idle cycles; channels 0 and
       ``CHANNELS - 1``, then ``CHANNELS/2`` and ``CHANNELS/2 - 1``, paced
       at 64 bytes per tick with no allowance and ticks of 16 cycles, first
       one alone and then both
     - the bucket bound; each paced channel is charged at least ``rate * T -
       allowance - 2 * BurstMax``; the slow channels start each burst
       between two ticks before and three ticks after the tick at which the
       previous one is paid back; the credit stops at the allowance while
       idle; ``CH_STATUS`` credit bit; every burst released by the wheel
       starts at the same cycle of the tick, alone or with the other
       channel's schedule in between
     - R5, R13, case 4
   * - ``calendar``
     - calendars of 1 to 8 pages with remapped, duplicate and empty entries;
       up to eight status words per cycle with Reset Calendar on random lanes;
       with 3 pages or more, each page from page 2 on held at XOFF in turn
       while every lane alone carries another page, placed there by a Reset
       Calendar lane in the cycle before
     - XON bound through traffic; ``CH_STATUS`` XON bit of random channels
       against the model, and of the channels that the page at XOFF names,
       which must still read XOFF
     - R6
   * - ``bursts``
     - BurstMax 1 to 4 rows with BurstShort 4 to 64 words, and BurstShort
       values 2 and 100, which act as 4 and 64; packets of 1 to
       64 bytes, 1 to 64 bytes beyond one and two rows, and up to 600 bytes;
       single packets into an idle block; six rounds of one packet of
       ``guarantee + 3`` rows on every channel, queued at XOFF and sent at
       XON, with BurstMax 2 to 4 rows, so that the rows of the pool come
       at many positions within a burst; guarantee 2 with the reserve at
       ``256 - CHANNELS * (2 + A)`` and one row on every channel at XOFF
     - BurstShort spacing, BurstMax, EOP closure without further traffic;
       the bursts of the packets queued whole hold exactly BurstMax unless
       they end the packet; no ``ing_afull`` bit high in any cycle while
       its channel is below the guarantee
     - R7
   * - ``resets``
     - core reset alone in traffic with a ring write in flight, a request in
       the first cycle after the reset ends, four more core resets against
       requests in flight and five asserted 0 to 9 cycles before a request
       reaches the ring pins; ring reset alone in traffic with a write in
       flight and a request in the first cycle after it ends
     - reset state of the outputs, exactly one response per request (an
       error when the reset came before the answer), registers at reset
       values and no replayed write, queues empty; after the ring reset no
       response to the abandoned request, the next one served, no later
       replay; core traffic unaffected by the ring reset
     - R3
   * - ``malformed``
     - packets of 1 to 700 bytes with random ``ing_valid``, ``pcs_ready``
       and pauses, EOP errors, forced ends, orphan beats and packets on the
       channels at or above ``CHANNELS``
     - data and EOP_Format of every packet; ``FORCED_END``, ``DROP_ORPHAN``,
       ``DROP_BREACH``, ``DROP_CHANNEL`` and ``CANCELS``; ``CH_STATUS`` open
       packet bit; counters holding at all ones
     - input errors
   * - ``ring``
     - every register read at reset and written with random data; unmapped
       addresses (``CH_*`` at or above ``CHANNELS`` among them) and read-only
       registers; words for other nodes and
       responses of other nodes; a response behind 24 passing words; an
       overrun; settings changed in traffic; with two rows on every
       channel at XOFF, each channel's share written to 4 rows and back to
       64
     - reset values, writable bits, error and zero data for unmapped
       addresses, pass-through, overrun flag and the discarded request;
       ``CONTROL.run`` and ``CH_CFG.enable`` stop bursts, BurstMax values 0
       and 5 to 7 act as 4, a tick below 4 acts as 4, ``CAL_PAGES`` 0 acts as
       1 and 12 as 8, a share below 4 acts as 4; each share write reaches
       ``ing_afull`` after the same number of core edges on every channel
     - register file, ring node
   * - ``single``
     - one channel with 128-byte packets back to back; then a pool nearly
       empty from channels 20 and up at XOFF, BurstMax 512, long packets on
       eight channels, and two-beat packets whose second beat comes 20 cycles
       late
     - payload at least 394 Gb/s; no foreign, repeated or lost data
     - cases 5, 1 and 2
   * - ``late``
     - single-beat packets on every channel at XOFF, the channels filled in
       turn from the top one down, each until ``share + A`` rows or until the
       next row would be a breach; the source starts a row as late as the
       breach window allows (``ing_afull`` high in up to three cycles before
       at 48 channels, in none at 64); the first channels fill to their share,
       so that the unreserved free rows come down to ``POOL_CFG.reserve`` and
       the later channels are held at their guarantee; on every other channel
       the row that raises ``ing_afull`` finds the ingress empty
     - every row sent is held (``CH_STATUS`` rows), ``DROP_BREACH`` stays 0;
       no ``ing_afull`` high on a channel whose upper row bound is below its
       guarantee; the source reaches the latest row start of the window;
       ``FIGURE late_rows_after_afull``, the most rows a channel holds beyond
       the count at which the share rule or the pool rule raises its
       ``ing_afull``, printed for each rule
     - late source, single-beat packets

Second design review cases
--------------------------

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - run
   * - 1
     - rows of a long burst freed before its later rows are read, so that
       another channel overwrites them
     - ``single``
   * - 2
     - a half row freed while its second beat is still to come
     - ``single``
   * - 3
     - the EOP_Format of a cancelled burst left in the next control word
     - ``cancel``
   * - 4
     - a slow channel whose next eligible tick lies more than 256 ticks ahead,
       wrapping the wheel
     - ``pacing``
   * - 5
     - a single active channel below the throughput
     - ``single``
   * - 6
     - channels at XOFF filling the pool and stopping the XON channels
     - ``pool``

Exact checks
------------

Four checks sit at the end of existing runs and hold the block to rules that
the per-cycle checks leave slack in. Each one is a task of its own in the
testbench and is called as the last step of its runs.

.. list-table::
   :header-rows: 1

   * - task
     - runs
     - check
     - rule
   * - ``check_config_timing``
     - ``ring``, ``upper``
     - the number of ``core_clk`` edges from the ring node's request level
       to the change of ``ing_afull[c]`` after a ``CH_CFG`` write that moves
       the share across the rows held is the same for every channel and
       both directions
     - every register access crosses in the one handshake and reaches
       ``CH_CFG`` as a one-cycle write strobe, and the share rule follows
       ``ch_share`` in the cycle itself (Brenta-ERA specification, Clocks
       and resets, Register bus, and Queues, Almost full and row
       allowance), so the latency depends on the handshake and not on the
       channel
   * - ``check_repacing``
     - ``xoff``
     - a packet of the allowance sent right after the channel is paced
       again leaves within 200 cycles, on every channel
     - a channel's credit is set to its allowance when ``paced`` goes from
       0 to 1 (Brenta-ERA interface, Registers, and Brenta-ERA
       specification, Pacer, Credit), so a packet of the allowance never
       makes it negative
   * - ``check_guarantee_edge``
     - ``bursts``
     - no ``ing_afull`` bit is high in any cycle while its channel holds one
       row, with a guarantee of 2 rows and the unreserved free rows at the
       reserve
     - ``ing_afull[c]`` is high only at ``share - A`` rows or at the
       guarantee with the pool low (Brenta-ERA interface, Ingress), and a
       channel at one row meets neither, so there is no latency to allow
   * - ``check_release_phase``
     - ``pacing``
     - a paced channel whose bursts are each paid back by the wheel starts
       every released burst at the same cycle of the tick, alone and with
       another paced channel scheduled between its schedule and its release
     - the wheel shows slot n on ``release_map`` in cycle 2 of tick n, and a
       release at the tick of an exact schedule sets ``credit_ok`` at once,
       judged against the channel's latest schedule whatever other channels
       do (Brenta-ERA specification, Timing wheel, Ticks and releases, and
       Pacer, Eligibility)

The share write check takes the request level to rise at the third
``ring_clk`` edge after the word is driven on ``ring_in_data``. The phase of
``ring_clk`` against ``core_clk`` differs from write to write, so an offset
that missed the real edge would spread the count over two values and fail
on the RTL as it is, which it does not. The release check sends a
packet of an unpaced channel one tick after each burst of the lone channel,
because the picker then sees another channel between two releases as it
does with two paced channels.

Each check was seen to fail on its mutant in the mutant check at 64
channels (mutants-c64-1, below), whose runs printed, among others::

   upper:   BENCH FAIL cycle 31340: CH_CFG write of channel 62 acts after 5 core clock edges, 6 for channel 0
   xoff:    BENCH FAIL cycle 27245: channel 9 paced again holds back a packet of its allowance
   bursts:  BENCH FAIL cycle 19592: ing_afull[24] high with one row held, below a guarantee of 2
   pacing:  BENCH FAIL cycle 37860: paced channel 0 starts a released burst at cycle 4 of the tick, 0 when alone

.. list-table:: Mutants caught by the exact checks, 64 channels
   :header-rows: 1

   * - check
     - mutant
   * - ``check_config_timing``
     - ``era_clock_gate`` line 9, clock inverted at the gate of channel 62's
       ``CH_CFG`` register in ``u_regs``
   * - ``check_repacing``
     - ``era_pacer`` line 294, ``s3_valid`` stuck at 1 in channel 9's
       ``state_write``
   * - ``check_guarantee_edge``
     - ``era_queues`` line 441, bit 0 of channel 24's ``guarantee_margin``
       stuck at 1
   * - ``check_release_phase``
     - ``era_pacer`` line 355, ``s4_hit && s4_emit`` inverted for channel
       0's ``due_q``, and the control mutant at line 361 that inverts the
       reset value of ``exact``

Directed tests of mended defects
--------------------------------

Five tests hold the block to rules that earlier RTL broke: four that the
RTL of release 1.2 broke, and ``rate_raise``, which the RTL of release 1.3
broke. Each has a ``+test`` name of its own, is written from the rule at the
ports and registers, and runs last in the simulation of an existing run at
both channel counts. They take about 32,500 core cycles in all, most of them
in ``rate_raise`` (32 trials) and ``low_reserve``, which writes the share of
every channel.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - drives
     - checks
     - rule
   * - ``table_write``
     - ``pacing,table_write``
     - channel 42 with packets of two beats back to back, one row and one
       burst each, so that it is charged in every read slot; after 400
       cycles ``CH_BURST[42]`` written to 0xB018 and at once ``CH_RATE[7]``;
       then channel 42 paced with its stream going on
     - both registers read back as written; paced, channel 42 is charged at
       least 8192 bytes in 300 cycles (its allowance is 45,080 bytes, and 128
       before the write, as ``pacing`` left it) and keeps the bucket bound
     - interface, section "Registers": a write to ``CH_RATE`` or
       ``CH_BURST`` takes effect from the channel's next charge
   * - ``rate_raise``
     - ``pacing,table_write,rate_raise``
     - channel 4 paced at 1/256 byte per tick with an allowance of 1024
       bytes, which eight one-row packets spend; after a quiet time
       ``CH_RATE[4]`` raised to 64 bytes per tick while three packets of 256
       bytes arrive, their first beat -1 to 6 cycles after the ring node's
       request level rises, on both cycle parities, and the whole range again
       with the quiet time 5 x ``CHANNELS`` cycles longer
     - the bytes sent since pacing stay within the allowance and BurstMax
       plus the slow rate up to the rise of the request level and the fast
       rate after it, each with one tick to spare
     - interface, sections "Registers" and "Pacing": a write to ``CH_RATE``
       takes effect from the channel's next charge, and a channel whose
       credit is negative waits until it is back to zero
   * - ``reset_first_beat``
     - ``resets,reset_first_beat``
     - four core resets; through each the first beat of a packet of 1 to 4
       beats on channel 45 (60 at 64 channels) waits at the pins with
       ``ing_valid`` high
     - the beat is taken when ``ing_ready`` rises, the packet leaves within
       60 cycles, and ``DROP_BREACH`` stays 0
     - interface, section "Resets": the cycle after the sweep the first beat
       can be accepted
   * - ``low_reserve``
     - ``pool,low_reserve``; ``bound,low_reserve`` at 64 channels
     - share 40 rows on every channel and ``CONTROL.run`` 0; ``POOL_CFG``
       guarantee 1 with reserve 1 and 0, and guarantee 0 with reserve 2;
       single-beat packets to every channel in turn, one in each cycle that
       ``ing_ready`` allows, a row started only when the channel's
       ``ing_afull`` bit was low in the cycle before, until every bit stays
       high
     - ``POOL`` against the rows sent, ``DROP_BREACH`` at 0, all data
       delivered once ``CONTROL.run`` is set
     - interface, section "Ingress": a source that keeps the rule never
       loses a beat while ``CHANNELS * (guarantee + A) + reserve`` is at
       most 256 (193 at most here)
   * - ``short_latency``
     - ``bursts,short_latency``
     - BurstShort 16, 32 and 64 words with BurstMax 2 rows; a packet of 8 or
       72 bytes into an idle block, and 170 cycles later a 128-byte packet on
       another channel, in both write-slot phases
     - at most 10 cycles from the first beat at the pins to the burst control
       word, and at least BurstShort words between burst control words
     - interface, section "Latency", with ``BURST.short_words`` anywhere in
       4 to 64

On the RTL of release 1.2 ``reset_first_beat`` passed at 48 channels and
failed at 64, and the other three failed at both channel counts; run record
bench-defects-1 gives the lines that they printed. On the RTL of release 1.3
``rate_raise`` failed at both channel counts in 4 of its 32 trials (run
record bench-rate-1). On the current RTL all five pass at both channel
counts.

``rate_raise`` sees the defect only when the channel's credit was last
brought up to date some ticks before the write, about four ticks for a sure
catch. The scrub's phase decides that, which is why the range of offsets runs
twice with quiet times half a scrub round apart. Only 4 of the 32 trials fall
in that window at either channel count, with a margin of 64 bytes at the
first failing cycle. The check counts bytes at the pins and the fast rate
from the rise of the request level, so extra credit of less than about three
ticks passes it.

The 64-channel derivative
-------------------------

``brenta_era_c64`` is the same RTL elaborated with ``BRENTA_ERA_C64``. Its
buffer share differs from the block's: the allowance A is 2 rows instead of
3, a breach is a row started with ``ing_afull`` high in the cycle before
instead of the four cycles before, and ``POOL_CFG.guarantee`` resets to 1.
The pool bound at the reset values is then 64 x 3 + 8 = 200 rows, and the
share is 9 rows. The model takes all of these from the channel count. The
scan ports are 70 bits wide, and the testbench drives random data on them as
at 48 channels.

Its twelve runs are listed in ``designs/brenta_era_c64.json``. Nine of them
are the block's runs of the same names, unchanged, at 64 channels, with
``cancel`` and ``calendar`` in one simulation, ``late`` in its own and the
directed tests after ``pacing``, ``bursts`` and ``resets`` as at 48
channels. The block's ``pool``, ``single`` and ``ring`` runs give way to
three runs of the derivative's own, which keep their checks, and
``low_reserve`` runs after ``bound``:

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks and figures
   * - ``isolation``
     - one channel alone with 128-byte packets back to back; then twelve
       channels spread over the range (the top one among them) at XOFF and
       filled with 64-byte packets, and the other 52 channels at one beat per
       cycle with packets of 128 to 512 bytes
     - the single channel's payload at least 394 Gb/s (the block's ``single``
       check); each channel at XOFF stops with ``ing_afull`` high between
       ``share - A`` and ``share`` rows and never holds more than its share;
       payload of the others at least 394 Gb/s over 3000 cycles; no busy
       channel held off by ``ing_afull`` below its guarantee for more than 8
       cycles; a channel with data queued delivers in every 600 cycles
   * - ``bound``
     - every channel at XOFF and filled by a compliant source at one beat per
       cycle, once with one-row packets and once with packets of up to 704
       bytes that wait for ``ing_afull`` inside, at the reset values
       (guarantee 1, reserve 8); one channel held at its guarantee in an open
       packet that then starts a row with ``ing_afull`` high; eight channels
       at XOFF whose source starts a row one to four cycles after
       ``ing_afull`` rises; the pool nearly empty with BurstMax 512 bytes,
       long packets on eight channels and two-beat packets whose second beat
       comes 20 cycles late
     - every channel held off and none below its guarantee, no beat of the
       compliant source lost or counted as a breach; ``POOL`` and
       ``CH_STATUS`` against the row bounds; each breach against the window of
       the channel count, ``DROP_BREACH`` and the error end of each breached
       packet; all data delivered after XON
   * - ``upper``
     - reset values of ``CH_CFG``, ``CAL_ENTRY`` and ``CH_STATUS`` of
       channels 47 to 63, one register of each upper channel written and read
       back, ``CH_*`` of channel 64 and ``CAL_ENTRY`` 128; words for other
       nodes and an overrun; channels 48 to 63 at XOFF in turn in traffic,
       then named in reverse by the first calendar page while every other
       own entry names none, and channel 63 named by entry 127 of eight
       pages; eight upper channels paced at 16 to 48 bytes per tick with
       backlogs; the share writes of ``ring``
     - registers and ring node as in ``ring``; XON bound and ``CH_STATUS``
       XON bit through the remapped entries; each paced channel charged at
       least ``rate * T - allowance - 2 * BurstMax`` and held to the bucket
       bound, its credit bit clear once paid back; the share write check
       of ``ring``

The four figures at both channel counts, from the runs of the tables:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - 48 channels
     - 64 channels
   * - ``payload_gbps`` (``workload``)
     - at least 394
     - 418.0
     - 417.1
   * - ``ingress_latency_cycles`` (``latency``)
     - at most 10
     - 9
     - 9
   * - ``xoff_latency_cycles`` (``xoff``)
     - at most 9
     - 4
     - 5
   * - ``late_rows_after_afull`` (``late``)
     - none in the run; A is 3 and 2
     - 4
     - 2

The ``late`` run fails at 48 channels (run bench-late-1). Single-beat packets
let a source that keeps the four-cycle breach window add four rows after the
row that raises ``ing_afull``, not the three of A. Channel 47 takes its 7th
row in cycle 330, ``ing_afull[47]`` is high from cycle 332, and the source
still starts rows in cycles 331, 332, 333 and 335, ending at 11 rows against
a share of 10. In all, 14 channels take four rows beyond the count and 31
take three. A channel held at its guarantee of 2 that takes four rows uses
one row that ``guarantee + A`` did not reserve. The reserve of 8 rows is used
up, the pool holds all 256 rows, and
channels 1 and 0, below their guarantee and with ``ing_afull`` low, lose 5
and 13 single-beat packets, which ``DROP_BREACH`` counts as 18 breaches::

   BENCH FAIL cycle 1084: DROP_BREACH counts 18 beats of a source that keeps the breach rule
   BENCH FAIL cycle 4350: rows held of rows sent, where they differ (channel:held/sent): 1:2/7 0:0/13
   [4350] rows started with ing_afull high in up to 3 cycles before, 256 rows held of 256
   FIGURE late_rows_after_afull 4

The run is listed as a miss at 48 channels. At 64 channels the source never
starts a row after a cycle of ``ing_afull`` high, a channel holds at most 2
rows beyond the count (A), and the run passes with no row lost and
``DROP_BREACH`` at 0 (run bench-c64-late-1).

Each check of the ``late`` run was seen to fail once on scratch copies in the
build folder, built and run as under Running with ``+test=late``:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first line printed
   * - no row lost, ``DROP_BREACH`` at 0
     - 64 channels, ``row_allowed_q`` of ``era_queues`` taken from
       ``afull_q`` instead of ``afull_d1_q``, so that a row is refused one
       cycle early
     - ``DROP_BREACH counts 64 beats of a source that keeps the breach
       rule``, then ``rows held of rows sent, where they differ
       (channel:held/sent): 63:8/9 62:8/9 ...``
   * - no channel held off below its guarantee
     - 64 channels, ``afull_next`` of ``era_queues`` without
       ``guarantee_met`` under the pool rule
     - ``ing_afull[53] holds the channel off with at most 0 rows, below its
       guarantee of 1``
   * - latest row start of the window
     - 48 channels, the late source stopping a channel after one cycle of
       ``ing_afull`` high
     - ``the late source started rows after at most 0 cycles of ing_afull
       high, not 3``
   * - the source itself
     - 64 channels, the late source stopping a channel only after two cycles
       of ``ing_afull`` high
     - ``bench: first beat of a packet on channel 63 breaches ing_afull``

At 64 channels ``late`` passes, and so does every other run. At the
reset share of 9 rows the lone channel of ``isolation`` reaches 409.8 Gb/s,
the output's limit for 128-byte bursts, where the earlier share of 8 rows
gave 387.1 Gb/s (run record bench-c64-share-1). The block's ``pool`` run is
not used at 64 channels because its breaches assume that ``ing_afull`` rises
inside a packet of four beats, which holds for the block's share of 10 rows.
The block's ``ring`` run passes at 64 channels.

The mutant check at 64 channels catches 29 of its 30 mutants (96.7%, bar
85%) and 15 of the 20 control mutants (75%, bar 70%) in signoff-c64-5. The
one survivor is the block's own, ``rst`` dropped from the reset of
``afull_d1_q`` (``era_queues`` line 657, see Surviving mutants). Four of the
surviving control mutants lie in ``era_pacer`` and one in ``era_queues``,
and none has a test yet:

.. list-table:: Surviving control mutants, 64 channels (signoff-c64-5)
   :header-rows: 1

   * - line
     - change
   * - ``era_pacer`` 292
     - ``commit`` stuck at 1 in channel 34's ``rate_write``
   * - ``era_pacer`` 389
     - ``!recheck_taken[c]`` inverted in ``pending[c] && !recheck_taken[c]``
   * - ``era_pacer`` 597
     - ``issue_paced | paced[c]`` stuck at 1
   * - ``era_pacer`` 600
     - ``issue_waiting | waiting[c]`` inverted
   * - ``era_queues`` 346
     - ``cq_row_q == 8'(r)`` inverted in ``cq_valid_q && cq_row_q == 8'(r)``
       of ``row_eop0_q``


Running
-------

The testbench is built from ``tb/macros``, ``rtl``, ``model`` and ``tb`` and
run from the project root, once per run::

   verilator --binary --timing -Wno-fatal --top-module brenta_era_tb \
       -Mdir build/tb/obj tb/macros/*.sv rtl/*.sv model/*.sv tb/*.sv -j 2
   build/tb/obj/Vbrenta_era_tb +test=workload +period_ns=1.176

The derivative's testbench is built the same way with
``-DBRENTA_ERA_C64=1`` added, into a folder of its own.

A run passes when its last line is ``BENCH PASS``. Every run also prints
``FIGURE cycles``. ``+trace_core`` and ``+trace_ring`` print the pins of
every cycle.

Limits
------

The following are not checked, because the interface leaves them open or the
configuration cannot reach them:

* ``scan_out``, which carries the chains once they are stitched;
* beats on a channel at or above ``CHANNELS`` other than whole packets; the
  testbench reads the rule as one ``DROP_CHANNEL`` event per packet (at its
  start of packet), as for orphan runs;
* beats that interleave inside a row, orphan runs of more than one beat, a
  start of packet while beats are being dropped and a breach on the first
  beat of a packet, whose outcome the interface does not define;
* the value read back from ``BURST.short_words`` outside 4 to 64, and the
  data in the response to a write of a read-only register;
* the exact value of ``CANCELS`` beside a held burst, since cancelled bursts
  that never reached the output register cannot be seen;
* the credit bit of ``CH_STATUS`` for unpaced channels after traffic.

The release of a paced channel is timed only for the slow channels of the
``pacing`` run, within two ticks before and three ticks plus 40 cycles after
the tick at which the credit is back, and for the four channels of
``check_release_phase``, whose exact releases must keep one cycle of the
tick. A late release of any other channel is not seen.

The interface gives no latency for ``ing_afull``, for the release of rows or
for stopping picks after a register write. The testbench allows 8 cycles, 16
cycles and 64 cycles for them. ``check_config_timing`` asks only that the
latency of a share write be the same on every channel, and it does not check
its value (6 edges from the request level in both builds).

Equivalence
-----------

Two proofs hold the netlists to the RTL. The equivalence job (``make
eqcheck``) proves the netlist of global placement equal to the RTL in CI, and
``make eqcheck-final`` proves the final netlist of the layout in ``make
signoff``, both with every x of the RTL taken as a free value, so that a
netlist must agree whatever it holds. That needs every array read of the RTL
to stay inside its array, which the pacer's tables and the queues' bins do
since commit 2282f8a (at 48 channels a 6-bit channel number could read past
the last entry).

Sign-off's ``rtl`` check compares the final netlist register by register. In
signoff-4 it proves all but 766 of its 68,522 compare points, and rests those
on random runs. 616 of them lie behind the pacer's two multipliers
(``s2_rate * s2_elapsed`` and ``s4_bytes * s4_recip_plus``), which synthesis
restructures, and four behind the calendar's ``page_mod``. The other 146 (the
pacer's candidate and stage-2 registers, ``cfg_rdata`` and a few accounting
registers in the queues) change from run to run where their input logic is
large, which points at the proof's effort per point. The cause of the stable
undecided points in the queues (``unreserved_q``, ``pool_low_q``,
``rs_units_q``, ``pool_head_q``) was not found. The whole-netlist proof of
``make eqcheck-final`` covers all of them.

Surviving mutants
-----------------

Sign-off's mutation check at 48 channels caught 27 of its 30 mutants (90%)
and 16 of the 20 control mutants (80%) in signoff-4 and signoff-5. With the
exact checks it catches 28 of 30 (93.3%, bar 85%) and again 16 of the 20
control mutants (80%, bar 70%) in mutants-1, where ``check_release_phase``
catches ``era_pacer`` line 355 (channel 0's ``due_q``). Those 48-channel
figures were taken on the RTL of release 1.2. On the current RTL the check
gives no figure at 48 channels, because it needs every run to pass and
``late`` fails there (a pending row). The mutant check at 64 channels is
given with the derivative above. Two of the 30 survived at 48 channels and
one survives at 64. The line numbers are those of the current RTL. The reasons below come from reading the RTL, and
none of them is proved:

.. table:: Mutants that the testbench does not catch

   ==============================================  ==========================================
   Mutant                                          Reason
   ==============================================  ==========================================
   ``era_queues`` line 657, ``rst`` dropped from   only the first reset cycle differs, and
   ``rst || core_busy`` for ``afull_d1_q``         every reader of the register is cleared by
   (both levels)                                   ``core_busy`` on the next edge
   ``era_pacer`` line 361, ``waiting`` set while   after pacing starts the flag matters only
   a channel is unpaced (48 channels)              until the first charge, while the credit
                                                   still equals the allowance
   ==============================================  ==========================================

The control mutants that survived at 48 channels were ``era_pacer`` lines 292,
597 and 600, as at 64 channels, and line 361 with the reset value of
``exact`` inverted. ``check_release_phase`` catches that last one at 64
channels (on channel 31) and not at 48, and why it misses there was not
looked into.
