Brenta-ERA integration
======================

Brenta-ERA is one flat hard block, placed twice in the NPU, once for each
16-lane Interlaken port. Each copy takes packet beats on its west edge,
sends bursts to the transmit protocol layer on its east edge, and is reached
by the register ring, the clocks, the resets and scan on its north edge. It
uses metal up to M7, where the product's stack ends. This document gives
what the chip needs to place, supply, time and test the two copies.

The figures are those of release 1.3, whose RTL mends five defects of 1.2 at
both levels (design review, F1 to F5). The block's layout is route-6 with its
ECO eco-2, which added 100 hold delay cells after routing, built at commit
d875db6. Its final DEF and GDS have the SHA-256 prefixes 4f5f8e017f5f and
158d599b43f3. Its recording run signoff-10, at the same commit, reads
``SIGNOFF OPEN brenta_era (not signed off)`` with 25 checks passed, and all 14
of the project's own checks passed in the same run. ``bench``, ``coverage``,
``mutants`` and ``gatesim`` stay open on the pending items of the ``late`` run
alone, which is the known late-source defect described under "Almost-full rule
of the source". The block is not signed off while that defect stands, and a
top that uses it must keep the rule given there.

The 64-channel derivative ``brenta_era_c64`` is integrated in the same way,
and each section below gives where it differs. Its layout is route-c64-5 with
its ECO eco-c64-4, which added 130 hold delay cells after routing, built at
commit d875db6. Its final DEF and GDS have the SHA-256 prefixes 9c31f904bf23
and 79827feb32cf. Its recording run signoff-c64-4, at the same commit, reads
``SIGNOFF PASS brenta_era_c64: 29 passed``, and all 14 of the project's own
checks passed in the same run. The antenna, rebuilt, levels and faults checks
do not apply to this level, and ``record`` does not apply to a recording run.
"Releases and status" gives the runs that sign each release. The derivative's
views pass every view check of the project (see Rebuilding the views).

Outline and placement
---------------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``brenta_era``
     - ``brenta_era_c64``
   * - die
     - (0, 0) to (311.146, 195.216) um, 60,740.7 um2
     - (0, 0) to (321.946, 202.236) um, 65,109.1 um2
   * - core box
     - (1.026, 1.080) to (310.122, 194.130) um
     - (1.026, 1.080) to (320.922, 201.150) um, 319.896 x 200.070 um
   * - metal
     - M1 to M7, nothing on V7 and above
     - as the block
   * - macros
     - 16 ``fakeram_256x64``, 1 ``fakeram7_256x32``, 2
       ``fakeregfile_128x64``, inside the core
     - as the block

Each outline is fixed in its level's flow settings and derived in the
floorplan notes, the derivative's in their section "The 64-channel
derivative". Every sign-off figure is for a copy in R0. A copy may also be
placed mirrored (MX or MY) where the top's pin plan and grid allow it,
because mirroring changes no layer and no wire length inside the block:

* MX exchanges north and south, so the ring, clock, reset and scan pins
  face south.
* MY exchanges west and east, so the ingress pins face east and the
  transmit pins face west.

No rotated placement (R90, R270) is allowed, because the pins and straps
then change direction against the top's preferred layers.

Each copy must be placed so that its track grids coincide with the top's on
every layer from M2 to M7. The block's grids start from its origin as the
abstract's ``TRACKS`` statements give them, for example M7 at x = 0.016 um
with a 0.064 um pitch, at both levels. Neither die width is a whole number of
M7 pitches, so an MY copy needs an origin offset of its own to stay on the
grid.

Pins
----

The pins stand on three edges and alternate between layers as below. Their
order along each edge is given in the floorplan notes.

.. table:: Pins of ``brenta_era`` by edge and layer

   =====  =====  =====  ================  ===================================
   edge   layer  pins   span (um)         ports
   =====  =====  =====  ================  ===================================
   west   M4     297    1.212 to 151.980  ``ing_*``, alternating with M6
   west   M6     296    1.488 to 151.760  ``ing_*``
   east   M4     333    1.212 to 193.692  ``pcs_*`` and ``fc_*``,
                                          alternating with M6
   east   M6     333    1.488 to 194.000  ``pcs_*`` and ``fc_*``
   north  M5     269    3.228 to 309.852  ``ring_*`` and ``ring_node_id``
                                          at the east end, 64 scan pairs
                                          over the whole edge, ``core_clk``,
                                          ``core_rst_n`` and ``scan_en`` at
                                          the middle
   south  none   0
   =====  =====  =====  ================  ===================================

Every pin is on a track of its layer and reaches the die edge. The west
pins stop below the north macro row, so the top 43 um of the west edge
carries no pin. The floorplan check of the final layout in signoff-10 counts
593 pins on the west edge, 666 on the east and 269 on the north, and the
abstract written from eco-2 gives the spans in the table.

The derivative keeps the block's west and east pins and adds six scan pairs
on the north edge, spread over the whole edge as the block's 64 are. Its
spans follow its taller and wider die, and its west pins again stop below the
north macro row (159.120 um), leaving the top 43 um of the west edge free.
The floorplan check of the final layout in signoff-c64-4 counts 593 pins on
the west edge, 666 on the east and 281 on the north, as in the table, and the
abstract written from eco-c64-4 gives the same spans.

.. table:: Pins of ``brenta_era_c64`` by edge and layer (eco-c64-4)

   =====  =====  =====  ================
   edge   layer  pins   span (um)
   =====  =====  =====  ================
   west   M4     297    1.212 to 159.036
   west   M6     296    1.488 to 158.736
   east   M4     333    1.212 to 200.700
   east   M6     333    1.552 to 200.976
   north  M5     281    3.132 to 320.652
   south  none   0
   =====  =====  =====  ================

The port list is the same at both levels except for the scan width. Two
ports keep their width but differ in use, as below.

.. list-table:: Ports that differ by level
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - ``brenta_era``
     - ``brenta_era_c64``
   * - ``scan_in``, ``scan_out``
     - 64 bits, one per chain
     - 70 bits, one per chain
   * - ``ing_channel``
     - 6 bits, channels 0 to 47 valid, and a beat on 48 to 63 is dropped
     - 6 bits, channels 0 to 63 valid
   * - ``ing_afull``
     - 64 bits, bits 48 to 63 held high
     - 64 bits, one per channel

Almost-full rule of the source
------------------------------

The packet buffer that feeds a copy must keep the almost-full rule of the
ingress (Brenta-ERA interface, section "Ingress"). If ``ing_afull[c]`` is
high at the pins in cycle t, the source must start no row on channel c in
cycle t+1. The beat that completes the row in progress is still allowed. The
rule is judged at the block's pins, so a register stage that the top adds on
``ing_afull`` or on the ingress beats counts against the source's reaction.

The two levels differ in what the block does with a late reaction. The
48-channel block counts a row start as a breach only when the bit was high
in each of the four cycles before it, so a reaction within four cycles is
tolerated, except with single-beat packets. There a late source adds up to
four rows to a channel, one more than the allowance, and with the pool at its
reserve the free rows run out, so channels below their guarantee lose beats
although their source kept the rule (18 packets on channels 0 and 1,
bench-late-1). This is a known defect of the block, left open in release 1.3.
In signoff-10 the ``late`` run fails on it on the RTL and on both netlists,
and ``coverage`` and ``mutants``, which need every run to pass, stay open
with it. The block is not signed off while the defect stands. Until the RTL
is mended, sources that feed a 48-channel copy single-beat packets must keep
the rule exactly, with no late reaction, as at 64 channels.

At 64 channels the breach rule is the source's rule itself, and no late
reaction is tolerated. A row started in the cycle after the bit is high at the
pins is dropped with the rest of its packet, the queued part of the packet is
ended with an error and ``DROP_BREACH`` counts it. A source or top that was
built on the block's tolerance must be checked again before it feeds the
derivative.

.. list-table:: Almost-full loop by level
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``brenta_era``
     - ``brenta_era_c64``
   * - breach when ``ing_afull[c]`` was high at the pins in
     - each of the four cycles before the row start
     - the cycle before the row start
   * - allowance, rows that may still reach a channel after its bit rises
     - 3
     - 2
   * - reset values of guarantee, reserve and share (rows)
     - 2, 8, 10
     - 1, 8, 9

The reset share is 7 rows plus the allowance, 10 rows at 48 channels and 9
at 64. At 64 channels a share of 8 rows let a lone channel reach 387.1 Gb/s
against 394, and 9 rows gave 409.8 Gb/s (bench-c64-share-1). In
signoff-c64-4 the derivative's isolation run passes and its workload run
reached a payload of 417.1 Gb/s. Software that raises the guarantee must keep
``CHANNELS * (guarantee + A) + reserve`` at most 256, where A is the
allowance. A ``POOL_CFG.reserve`` below 3 rows acts as 3 at both levels
(design review, F3), and the acting value is the one that counts here.

Supply
------

VDD and VSS enter on M7 only. The block has 166 straps of each supply,
0.544 um wide, running the full die height from 0 to 195.216 um. They are
the abstract's supply pins, and their x positions are listed in the
sign-off configuration (``signoff/brenta_era.toml``, section ``power``) as
the points where the IR analysis feeds them. The derivative has 170 straps
of each supply, running from 0 to 202.236 um, listed in the same way in
``signoff/brenta_era_c64.toml``.

.. list-table:: M7 straps
   :header-rows: 1
   :widths: 22 14 40 24

   * - region
     - pitch (um)
     - ``brenta_era``, x (um) and pairs
     - ``brenta_era_c64``, pairs
   * - west strip
     - 2.752
     - 1.026 to 35.822, 12
     - 14
   * - macro columns
     - 1.600
     - 35.822 to 246.512, 131
     - 131
   * - east strip
     - 2.752
     - 246.512 to 310.122, 23
     - 25

The top must feed every strap at both ends, at the north and south die
edges, since the IR analysis of the block places its sources there (0.272
um inside each edge). With a strap fed at one end only, the drop figures
below no longer hold. The stack ends at M7, so the connection is the top's
own M7 straps continued across the north and south edges on the same x.

.. list-table:: Power and static IR drop at TT (estimates)
   :header-rows: 1
   :widths: 30 35 35

   * -
     - ``brenta_era`` (signoff-10)
     - ``brenta_era_c64`` (signoff-c64-4)
   * - power, ``workload``
     - 148.9 mW, 123.5 mW of it in the macros
     - 150.5 mW, 123.9 mW of it in the macros
   * - current per copy at 0.7 V
     - 212.8 mA
     - 215.1 mA
   * - IR drop limit, block and top
     - 3% (21 mV) on each rail
     - 3% (21 mV) on each rail
   * - IR drop in the block
     - VDD 1.58% (11.1 mV), VSS 1.62% (11.4 mV)
     - VDD 1.76% (12.3 mV), VSS 1.76% (12.3 mV)
   * - left to the top
     - VDD 1.42% (9.9 mV), VSS 1.38% (9.6 mV)
     - VDD 1.24% (8.7 mV), VSS 1.24% (8.7 mV)

The power counts each macro's Liberty power and an assumed figure on top of
it, so the power, the current, the drop and the share left to the top are
estimates at both levels. The rest of each copy, its logic and clock trees,
takes 25.4 mW in the block and 26.6 mW in the derivative. The share left to
the top is the drop allowed from the chip's supply to the strap ends of each
copy. The analysis feeds each rail at 332 points in the block and 340 in the
derivative.

Clocks and resets
-----------------

.. table:: Clocks

   ============  ========  ==========  ============  =========================
   clock         period    mode        uncertainty   domain
                 (ns)                  (ps)
   ============  ========  ==========  ============  =========================
   ``core_clk``  1.176     functional  35 setup,     everything but the ring
                                       8 hold        node
   ``core_clk``  10        scan shift  35, 8         the same
   ``ring_clk``  10        both        35, 8         ring node, chain 0
   ============  ========  ==========  ============  =========================

The two clocks are asynchronous. In signoff-10 the mean clock latency of
``core_clk`` at SS was 319.0 ps and the skew among the port registers
19.8 ps. In signoff-c64-4 the derivative's were 302.2 ps and 27.4 ps.
Neither ECO changed the clock tree, as the frozen check of each run confirms.
The top balances its own clock tree against the latency in the Liberty views.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized inside the block by two flops of its own domain. Either may be
asserted alone at any time. After a core reset the block clears its wheel
banks for 128 cycles before it accepts the first beat (see the interface
document).

``ring_node_id`` is the copy's address on the register ring. It is static
and must be tied to a different constant in each copy, before the ring
reset is released. It is timed as a ``ring_clk`` input.

The port budgets of the functional mode, as the functional constraints set
them, are these at both levels, which read the same constraint files:

.. table:: Port budgets

   ==========================  ===============  ===============
   ports                       input delay      output delay
                               (ns)             (ns)
   ==========================  ===============  ===============
   ``ing_*``                   0.530            0.470
   ``pcs_*``                   0.590            0.470
   ``fc_*``                    0.590
   ``ring_*``, scan and rest   4.0              4.0
   ==========================  ===============  ===============

Scan
----

The block holds 64 scan chains and the derivative 70, each from
``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` common to all. Chains
stay within one clock domain.

.. list-table:: Scan chains of route-6 and route-c64-5, unchanged by the ECOs
   :header-rows: 1
   :widths: 16 18 33 33

   * - chain
     - clock
     - ``brenta_era``, flops
     - ``brenta_era_c64``, flops
   * - 0
     - ``ring_clk``
     - 252
     - 252
   * - 1 and up
     - ``core_clk``
     - 348 in chains 1 to 5, 347 in chains 6 to 63
     - 351 in chains 1 to 36, 350 in chains 37 to 69
   * - all
     -
     - 22,118
     - 24,438

A full shift takes 348 cycles in the block and 351 in the derivative. Both
clocks run at 10 ns in scan shift mode. The scan shift check of each final
netlist passes in signoff-10 and signoff-c64-4.

``scan_en`` is static within a test pattern and has no hold requirement.
The top changes it only between shift and capture, with both clocks stopped
or, at the 10 ns test rate, no sooner than 2 ns after a rising edge of either
clock and no later than 4 ns before the next one, because the block's own
tree takes up to 3 ns to reach every scan flop and clock gate (the
specification, Test). The timing views hold it constant in each mode, so the
top times its own ``scan_en`` path to the pin against that window and not
against the Liberty arcs.

Timing abstract
---------------

Each corner's Liberty file is written in a session that holds only that
corner's libraries, from the functional constraints without the port drivers.
An input has a setup and a hold arc to its clock, tabulated over the clock
slew and the input slew. An output has two clock-to-output arcs, tabulated over
the clock slew and the output load: the late one, and the early one, which is
the group with an ``sdf_cond``. The arcs count the clock tree inside the block.
The writer leaves out path exceptions given with ``-through`` or ``-to``, so
an arc that such an exception relaxes inside the block is tighter in the view
than in the block.

On-chip variation
~~~~~~~~~~~~~~~~~

The block is timed with a 5% derate on cells and nets (0.95 early, 1.05 late)
and 10% on the cells of the SRAM macros, whose views are typical only. The two
kinds of arc carry these derates differently, so the top must treat them
differently.

* The setup and hold arcs already include the derates. The top must not derate
  them again, so no ``set_timing_derate -cell_check`` may reach the block's
  cell.
* The clock-to-output arcs include no derate. The top must apply
  ``set_timing_derate -cell_delay -early 0.95 -late 1.05`` to the block's
  cell. A top-level derate of the whole design does that, as long as the block
  is not exempted. No output is driven from an SRAM, so the 10% derate of the
  macros does not enter these arcs.

Port nets
~~~~~~~~~

The clock-to-output arcs leave out the delay of the output port's own net,
from its last driver to the pin. Every port buffer therefore stands at its
pin, so that only a few um of net are left beyond it. The flow takes each port
buffer to its pin ahead of repair after global placement, and with it any
buffer that is the only cell on a port net, such as one that the repair inside
global placement adds to an unbuffered input (design review, D9). Detailed
placement records the site of each port buffer at its pin, and a buffer that a
later repair pulls more than 4 um off it is put back. The floorplan check
measures every port buffer of the final layout against the nearest row to its
pin, with each level's known misses listed.

In signoff-10's floorplan check of eco-2, 1,314 of the block's 1,320 port
buffers stand within 4 um of the nearest row to their pins. The six others
are listed misses and belong to the scan pairs 46 to 49 over the north macro
row, where detailed placement finds no free site nearer. The buffers of
``scan_out[46]`` to ``[49]`` stand 45.9 to 60.7 um from their pins, and the
hold buffers on ``scan_in[48]`` and ``[49]`` 50.9 and 46.0 um (route-6).

In signoff-c64-4's floorplan check of eco-c64-4, 1,361 of the derivative's
1,378 port buffers stand within 4 um of the nearest row to their pins, and
the 17 others are listed misses:

* Six belong to the scan pairs 50 to 53 over the north macro row, where
  detailed placement finds no free site nearer. The buffers of
  ``scan_out[50]`` to ``[53]`` stand 46.6 to 60.4 um from their pins, and
  those of ``scan_in[52]`` and ``[53]`` 50.4 and 46.0 um.
* Eleven are inputs whose port net holds a buffer that the repairs at global
  route put between the pin and the port buffer, next to the loads. On
  ``ing_data[432]``, ``[440]``, ``[444]``, ``[479]``, ``[480]``, ``[483]`` and
  ``[492]`` it is a hold buffer 89.7 to 94.8 um from the pin, on
  ``scan_in[50]``, ``[55]`` and ``[62]`` a hold buffer 52.8 to 68.2 um from
  it, and on ``scan_in[3]`` a repair buffer 32.8 um from it (route-c64-5).

The clock-to-output arcs of ``scan_out[46]`` to ``[49]`` in the block and
``scan_out[50]`` to ``[53]`` in the derivative leave out the wire from their
buffers to their pins. None of the listed ports, 6 in the block and 17 in the
derivative, is in the comparison's sample below, so how far their arcs differ
from the block's own timing was not measured.

Comparison with the block's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` times the block itself at SS and FF with the view's
own layout, parasitics and constraints, and holds the Liberty arcs against
it. The sample covers every interface: 17 core inputs (``ing_*``,
``pcs_ready``, ``fc_*``, two core scan inputs), 5 ring inputs (``ring_*``,
``scan_in[0]``), 11 core outputs (``ing_ready``, ``ing_afull``, ``pcs_*``, two
core scan outputs) and 4 ring outputs (``ring_out_*``, ``scan_out[0]``), 208
arcs at each corner. The derivative's sample adds ``scan_in[69]``,
``ing_afull[63]`` and ``scan_out[69]``, so it reaches the last channel and
the last chain, 23 inputs and 17 outputs with 228 arcs at each corner. Each
input gets an input delay of zero and no driver, so the arcs are read at zero
slew, and each output gets a load of 11.52 fF, a load index of every
clock-to-output table.

* Setup and hold arcs are compared with the derated block. The margin of an
  arc is the largest over the endpoints that the port reaches: data arrival
  less clock latency plus the setup time, or clock latency less data arrival
  plus the hold time.
* Clock-to-output arcs are compared with the block without derates, and,
  scaled by the top's 0.95 and 1.05, with the derated block.

The tolerance of 3 ps allows for the port net left beyond each buffer and
for the writer's rounding to 0.01 ps. It is under the smallest hold slack
that sign-off measured at FF (+11.0 ps at both levels) and under half of the
hold uncertainty (8 ps).

.. list-table:: Largest difference, Liberty less block, in ps (eco-2 in signoff-10's own checks, eco-c64-4 in signoff-c64-4's)
   :header-rows: 1

   * - arc
     - ``brenta_era`` SS
     - ``brenta_era`` FF
     - ``brenta_era_c64`` SS
     - ``brenta_era_c64`` FF
   * - setup
     - +0.17
     - +0.09
     - +0.15
     - +0.07
   * - hold
     - +0.01
     - -0.01
     - +0.01
     - +0.01
   * - clock-to-output, late
     - -2.31
     - -1.00
     - -1.90
     - -0.73
   * - clock-to-output, early
     - -2.65
     - -1.21
     - -2.24
     - -1.04
   * - late, times 1.05, against the derated block
     - -2.42
     - -1.05
     - -2.00
     - -0.77
   * - early, times 0.95, against the derated block
     - -2.52
     - -1.15
     - -2.13
     - -0.98

Both levels pass. All 208 arcs of the block lie within 3 ps at SS and at FF,
and its largest clock-to-output differences are on ``ring_out_data[0]``, up to
-2.65 ps for the early arc at SS. All 228 arcs of the derivative lie within
3 ps as well. Its largest setup difference is on ``fc_valid[0]`` at SS and
``fc_valid[7]`` at FF, its largest late clock-to-output difference on
``pcs_ctrl[0]`` and its largest early one on ``scan_out[1]``, -2.24 ps at SS.

Neither sample holds a port of the listed port-buffer misses (see Port
nets). The derivative's sample also leaves out ``ing_afull[48]`` to ``[62]``
and the scan ports of chains 64 to 68.

The core scan inputs have no setup arc and no constrained setup path, since
functional mode does not time their setup.

A wrong view fails. ``make test-compare-views`` holds the FF file, in place of
the SS one, against the block's SS timing, and every setup and hold arc fails.

Hold margin inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract carries the block's internal paths only through its arcs, so a
top that reads the Liberty files sees none of the block's own hold margin.
Release 1.3 keeps at least +10 ps of hold at every corner and in both modes,
with the 8 ps hold uncertainty taken, for the top's flat timing; hold inside
a block has read 4 to 6 ps worse there than in the block alone. The worst
hold paths of each kind, at FF, in sign-off's timing (the same in both
modes):

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - ``brenta_era`` (signoff-10)
     - ``brenta_era_c64`` (signoff-c64-4)
   * - scan input
     - +11.0 ps, a scan hop inside the pacer,
       ``u_pacer.g_channel[6].allowance_q[3]`` to
       ``u_pacer.g_channel[8].allowance_q[3]``
     - +11.0 ps, a scan hop inside the calendar,
       ``u_calendar.entry_channel[25][5]`` to
       ``u_calendar.entry_channel[24][3]``
   * - port input
     - +11.0 ps or more, path not read
     - +11.0 ps or more, path not read
   * - register to register (data input)
     - +11.0 ps or more, path not read
     - +11.0 ps or more, path not read
   * - macro input
     - +11.0 ps or more, path not read
     - +11.0 ps or more, path not read
   * - port output
     - +54.4 ps, ``scan_out[54]``
     - +59.5 ps, ``pcs_data[103]``

Every hold check of the block has at least +17.5 ps at TT and +26.6 ps at
SS. In the derivative every hold check has at least +12.3 ps at TT and
+12.7 ps at SS, both on a scan hop inside the pacer
(``u_pacer.g_channel[38].recip_q[13]`` to
``u_pacer.g_channel[44].recip_q[13]``). The sign-off reports give the worst
hold path of each corner and not of each kind, so the rows marked not read
are bounded only by the worst path at FF. ``make hold-census`` prints the
worst path of each kind from a sign-off run's own tables.

The block's ECO, eco-2, added 100 delay cells for hold at FF, 79 on scan
inputs and 21 on functional endpoints. In the stage's own timing it took the
worst hold check at FF from +7.60 ps at the routed start to +11.00 ps, and
setup at SS went from +85.84 to +85.83 ps (route-6). The derivative's ECO,
eco-c64-4, added 130 delay cells, 120 on scan inputs and 10 on functional
endpoints. It took the worst hold check at FF from +7.32 ps to +11.00 ps, and
setup at SS stayed at +75.78 ps (route-c64-5).

``make hold-cells`` sorts the hold buffers of the final layout by the
endpoints that they serve. In the own checks of signoff-10 the block held
5,823 of them (432.7 um2, 5.3% of the cells and 2.5% of their area), 5,723
from the flow's hold repair and the ECO's 100. In those of signoff-c64-4 the
derivative held 7,064 (523.0 um2, 5.7% of the cells and 2.7% of their area),
6,934 from the flow's hold repair and the ECO's 130.

.. table:: Hold buffers of ``brenta_era`` by endpoint kind (signoff-10)

   ================================  ========  ======  ====  ======  ==========
   endpoint kind                     buffers   flow    ECO   share   area (um2)
   ================================  ========  ======  ====  ======  ==========
   scan input                        2,923     2,844   79    50.2%   206.1
   functional                        1,872     1,851   21    32.1%   147.4
   macro input                       1,019     1,019   0     17.5%   78.7
   more than one kind                9         9       0     0.2%    0.6
   ``scan_en``, port output, clock   0         0       0     0.0%    0.0
   all                               5,823     5,723   100   100.0%  432.7
   ================================  ========  ======  ====  ======  ==========

.. table:: Hold buffers of ``brenta_era_c64`` by endpoint kind (signoff-c64-4)

   ================================  ========  ======  ====  ======  ==========
   endpoint kind                     buffers   flow    ECO   share   area (um2)
   ================================  ========  ======  ====  ======  ==========
   scan input                        3,888     3,768   120   55.0%   271.9
   functional                        2,411     2,401   10    34.1%   196.7
   macro input                       691       691     0     9.8%    48.9
   more than one kind                74        74      0     1.0%    5.4
   ``scan_en``, port output, clock   0         0       0     0.0%    0.0
   all                               7,064     6,934   130   100.0%  523.0
   ================================  ========  ======  ====  ======  ==========

A top that times the block flat, from its netlist and SPEF, builds its own
clock arrival at ``core_clk`` and ``ring_clk`` and so moves these figures.
No flat timing of the block inside a top was run here.

Parasitics
~~~~~~~~~~

The SPEF files, and the timing abstract written from them, come from
OpenROAD's extraction of the final DEF with the kit's extraction rules and
the cut resistances that the stack set-up writes, the same extraction as
the sign-off command's (``6_final.spef`` equals sign-off's SS file apart
from its date line). The rules hold one model with no corner scaling, so the
three SPEF files carry the same resistance and capacitance, and the corners
differ only in their cell libraries. On the block's final layout the flow
reads the same clock latency as sign-off at every corner (319.0 ps mean at
SS), setup at SS 0.1 ps below sign-off's (+85.8 against +85.9 ps) and the
same hold at FF (+11.0 ps; ``make correlate`` in signoff-10's own checks). On
the derivative's layout it reads the same mean clock latency (302.2 ps at
SS), setup at SS 2.2 ps above sign-off's (+77.1 against +74.9 ps) and hold at
FF 0.9 ps below (+10.1 against +11.0 ps; ``make correlate`` in
signoff-c64-4's own checks).

Abstract LEF
------------

The abstract is the block's outline, 311.146 by 195.216 um (321.946 by 202.236
um for the derivative), with every signal pin as the final layout places it
and the supply pins ``VDD`` and ``VSS`` on M7. ``make check-views`` checks
each pin against the final DEF in layer and shape, and against the floorplan's
pin plan, which the Pins section above gives by edge and layer.

Every pin is 0.096 um deep, on the die edge. The obstructions cover the whole
block on M1 to M7, pins included, and the abstract holds no shape on M8, M9 or
V7 and above.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The obstruction takes every layer of the reduced stack, and the NPU's stack
ends at M7 as well, so the top cannot route over the block at all. Every
top-level net, clock and scan routes around it, and the channels for that
must be planned in the top's floorplan. Each signal pin is reached from
outside the outline on its own layer. The top's power grid joins the block
at its M7 supply pins and must not cross the block otherwise.

Estimates
---------

The macros have timing views for the typical corner only and a partly
assumed power. Setup and hold on paths through the macros, the block's
setup WNS, its power and its IR drop are therefore estimates, and so are
the current and the share of the IR drop above. The specification's
section on macro views and estimates gives what each rests on. The same holds
for the derivative, whose macros are the block's.

Stack set-up script
-------------------

``scripts/stack_setup.tcl`` writes the copy of the ASAP7 platform that ends
at M7, which the flow and sign-off read. It names no block, takes the kit and
an output folder as arguments, and checks the copy before putting it in
place. The top and the neighbouring blocks run it as it stands. The document
"Metal stack set-up" gives what it removes and keeps, how the copy is
checked and how its failing cases run in CI.

Rebuilding the views
--------------------

``make views`` rebuilds every view from the final layout that ``LAYOUT``
names, the ECO'd layout in ``build/flow/results/asap7/brenta_era/eco`` by
default and the routed layout before the ECO in ``.../base`` with
``LAYOUT=base`` (``VIEW_SOURCE`` names another results folder), and checks
them, and ``make test-views`` also runs the check on four broken copies, which
it must reject. The rules are in ``flow/views.mk``. Each corner is written in
a router session of its own, so ``make -j 3 views NUM_CORES=1`` writes the
three corners side by side.

``make views LEVEL=brenta_era_c64`` does the same for the derivative. It
reads the final layout in
``build/brenta_era_c64/flow/results/asap7/brenta_era_c64/eco`` and writes
the views to ``build/brenta_era_c64/views`` under the name
``brenta_era_c64``.

.. table:: Views, where <name> is ``brenta_era`` in ``build/views`` or ``brenta_era_c64`` in ``build/brenta_era_c64/views``

   =============================  ============================================
   file                           contents
   =============================  ============================================
   ``<name>.gds``                 final layout
   ``<name>.lef``                 abstract: outline, pins, M7 straps and
                                  obstructions
   ``<name>.v``                   final netlist
   ``<name>_<corner>.lib``        timing model, SS, TT and FF
   ``<name>_<corner>.spef``       parasitics, SS, TT and FF
   ``<name>_<mode>.sdc``          constraints, func and shift
   =============================  ============================================

In signoff-10 the block's views, built on eco-2, passed the view check with
all 1,528 signal pins of the abstract matching the final DEF, ``make
test-views`` rejected every broken copy, and ``make compare-views`` passed
at SS and FF. The views are fit for hand-off as far as these checks go, but
the block itself is not signed off while the late-source defect stands (see
Almost-full rule of the source). The arcs of its six ports with listed
port-buffer misses were not compared (see Port nets).

In signoff-c64-4 the derivative's views, built on eco-c64-4, passed the view
check with all 1,540 signal pins of the abstract matching the final DEF,
``make test-views`` rejected every broken copy, and ``make compare-views``
passed at SS and FF, so they are fit for hand-off as far as these checks go.
The arcs of its 17 ports with listed port-buffer misses were not compared.
