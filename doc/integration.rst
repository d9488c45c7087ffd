Brenta-ERA integration
======================

Brenta-ERA is one flat hard block, placed twice in the NPU, once for each
16-lane Interlaken port. Each copy takes packet beats on its west edge,
sends bursts to the transmit protocol layer on its east edge, and is reached
by the register ring, the clocks, the resets and scan on its north edge. It
uses metal up to M7, where the product's stack ends. This document gives
what the chip needs to place, supply, time and test the two copies.

The figures are those of release 1.4, whose RTL carries the mended pacer at
both levels (design review, F6). The block's layout is route-7 with its ECO
eco-3, which added 102 hold delay cells after routing, built at commit
e3a8762. Its final DEF and GDS have the SHA-256 prefixes d0a4a8ccf657 and
4b3e60d122f0. Its recording run signoff-11 was made at commit 57e736c, which
keeps the RTL, constraints and flow of e3a8762. It reads ``SIGNOFF OPEN
brenta_era (not signed off)`` with 25 checks passed, and 13 of the project's
14 own checks passed in the same run, ``compare-views`` failing at SS.
``bench``, ``coverage``, ``mutants`` and ``gatesim`` stay open on the pending
items of the ``late`` run alone, which is the known late-source defect
described under "Almost-full rule of the source". The block is not signed off
while that defect stands, and a top that uses it must keep the rule given
there.

The 64-channel derivative ``brenta_era_c64`` is integrated in the same way,
and each section below gives where it differs. Its layout is route-c64-6
with its ECO eco-c64-5, which added 180 hold delay cells after routing, built
at commit e3a8762. Its final DEF and GDS have the SHA-256 prefixes
e30681e74d08 and 22d56aa1e87a. Its recording run signoff-c64-5, at commit
57e736c, reads ``SIGNOFF PASS brenta_era_c64: 29 passed``, and 13 of the
project's 14 own checks passed in the same run, ``compare-views`` failing at
SS. The antenna, rebuilt, levels and faults checks do not apply to this
level, and ``record`` does not apply to a recording run. "Releases and
status" gives the runs that sign each release.

At both levels a few port arcs of the SS timing views differ from the block's
own timing by more than the comparison's 3 ps (see Comparison with the
block's own timing), so neither level is signed off.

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
carries no pin. The floorplan check of the final layout in signoff-11 counts
593 pins on the west edge, 666 on the east and 269 on the north, and the
abstract written from eco-3 gives the spans in the table.

The derivative keeps the block's west and east pins and adds six scan pairs
on the north edge, spread over the whole edge as the block's 64 are. Its
spans follow its taller and wider die, and its west pins again stop below the
north macro row (159.120 um), leaving the top 43 um of the west edge free.
The floorplan check of the final layout in signoff-c64-5 counts 593 pins on
the west edge, 666 on the east and 281 on the north, as in the table, and the
abstract written from eco-c64-5 gives the same spans.

.. table:: Pins of ``brenta_era_c64`` by edge and layer (eco-c64-5)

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
48-channel block counts a row start as a breach only when the bit was high in
each of the four cycles before it, so a reaction within four cycles is
tolerated, except with single-beat packets. There a late source adds up to
four rows to a channel, one more than the allowance, and with the pool at its
reserve the free rows run out, so channels below their guarantee lose beats
although their source kept the rule (18 packets on channels 0 and 1,
bench-late-1). This is a known defect of the block, and the RTL does not mend
it. In signoff-11 the ``late`` run fails on it on the RTL and on both
netlists, and ``coverage`` and ``mutants``, which need every run to pass, stay
open with it. The block is not signed off while the defect stands. Until the
RTL is mended, sources that feed a 48-channel copy single-beat packets must
keep the rule exactly, with no late reaction, as at 64 channels.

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
signoff-c64-5 the derivative's isolation run passes and its workload run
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
     - ``brenta_era`` (signoff-11)
     - ``brenta_era_c64`` (signoff-c64-5)
   * - power, ``workload``
     - 149.2 mW, 123.5 mW of it in the macros
     - 150.7 mW, 123.8 mW of it in the macros
   * - current per copy at 0.7 V
     - 213.1 mA
     - 215.3 mA
   * - IR drop limit, block and top
     - 3% (21 mV) on each rail
     - 3% (21 mV) on each rail
   * - IR drop in the block
     - VDD 1.67% (11.7 mV), VSS 1.59% (11.1 mV)
     - VDD 1.79% (12.6 mV), VSS 1.79% (12.6 mV)
   * - left to the top
     - VDD 1.33% (9.3 mV), VSS 1.41% (9.9 mV)
     - VDD 1.21% (8.4 mV), VSS 1.21% (8.4 mV)

The power counts each macro's Liberty power and an assumed figure on top of
it, so the power, the current, the drop and the share left to the top are
estimates at both levels. The rest of each copy, its logic and clock trees,
takes 25.7 mW in the block and 26.9 mW in the derivative. The share left to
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

The two clocks are asynchronous. In signoff-11 the mean clock latency of
``core_clk`` at SS was 316.1 ps and the skew among the port registers in
functional mode 30.0 ps. In signoff-c64-5 the derivative's were 310.7 ps and
31.6 ps.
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

.. list-table:: Scan chains of route-7 and route-c64-6, unchanged by the ECOs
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
     - 348 in chains 1 to 6, 347 in chains 7 to 63
     - 351 in chains 1 to 37, 350 in chains 38 to 69
   * - all
     -
     - 22,119
     - 24,439

A full shift takes 348 cycles in the block and 351 in the derivative. Both
clocks run at 10 ns in scan shift mode. The scan shift check of each final
netlist passes in signoff-11 and signoff-c64-5.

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

The timing views leave out each port's own net, from the pin to the first
cell of an input and from the last driver of an output to its pin. Every port
buffer therefore stands at its pin, so that only a few um of net are left
outside the views. The flow takes each port buffer to its pin ahead of repair
after global placement, and with it any buffer that is the only cell on a
port net, such as one that the repair inside global placement adds to an
unbuffered input (design review, D9). That repair can also rebuffer an input
with a pair of inverters, so an inverter that is the only cell on a port net
counts as a port buffer. A repair buffer that takes a port net after the
clock tree's repair or in the repair at global route is moved to its pin as
well (D11). Detailed placement records the site of each port buffer at its
pin, and a buffer that a later repair pulls more than 4 um off it is put
back. The floorplan check measures every port buffer and inverter of the
final layout against the nearest row to its pin, with each level's known
misses listed.

Release 1.3 did not count inverters as port buffers. Its layouts left such an
inverter up to 137 um from the pin on 190 inputs of the block and 160 of the
derivative, and its timing views leave those wires out, so a top that was
timed with the views of release 1.3 must be timed again with those of 1.4.

In signoff-11's floorplan check of eco-3, 1,502 of the block's 1,510 port
buffers stand within 4 um of the nearest row to their pins. The eight others
are listed misses, the buffers of the scan pairs 46 to 49 over the north
macro row, where detailed placement finds no free site nearer. They stand
46.5 to 60.1 um from their pins and 7.3 to 14.8 um beyond the nearest row.

In signoff-c64-5's floorplan check of eco-c64-5, 1,530 of the derivative's
1,538 port buffers stand within 4 um of the nearest row to their pins. The
eight others are listed misses, the buffers of the scan pairs 50 to 53 over
the north macro row, 46.0 to 59.6 um from their pins and 7.4 to 14.3 um
beyond the nearest row.

The arcs of ``scan_in`` and ``scan_out`` 46 to 49 in the block and 50 to 53 in
the derivative leave out the wire between their pins and their buffers. None
of these 16 ports is in the comparison's sample below, so how far their arcs
differ from the block's own timing was not measured.

A port cell within the 4 um can still leave more port net outside the views
than the comparison allows. The tolerance of 3 ps leaves 2.4 ps for the port
net, and an output cell with a weak output takes more than that over a few
um of wire. The port cells of ``pcs_data[0]`` and ``scan_out[1]`` in the
derivative, each an ``HB1xp67``, stand 3.4 and 4.1 um from their pins, with
free sites between them and the edge, and their clock-to-output arcs differ
by more than 3 ps at SS (see Comparison with the block's own timing). Ports
outside the comparison's sample were not measured, and their cells can stand
as far from their pins.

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
that sign-off measured at FF (+11.0 ps in the block and +10.9 ps in the
derivative) and under half of the hold uncertainty (8 ps).

.. list-table:: Largest difference, Liberty less block, in ps (eco-3 in signoff-11's own checks, eco-c64-5 in signoff-c64-5's)
   :header-rows: 1

   * - arc
     - ``brenta_era`` SS
     - ``brenta_era`` FF
     - ``brenta_era_c64`` SS
     - ``brenta_era_c64`` FF
   * - setup
     - -3.65
     - +0.08
     - -2.39
     - +0.07
   * - hold
     - +0.01
     - +0.01
     - -0.00
     - +0.01
   * - clock-to-output, late
     - -2.46
     - -0.90
     - -3.03
     - -1.16
   * - clock-to-output, early
     - -2.93
     - -1.32
     - -3.50
     - -1.60
   * - late, times 1.05, against the derated block
     - -2.58
     - -0.94
     - -3.18
     - -1.22
   * - early, times 0.95, against the derated block
     - -2.78
     - -1.25
     - -3.32
     - -1.52

Both levels fail at SS and pass at FF. At SS one of the block's 208 arcs is
over the tolerance, the setup arc of ``pcs_ready`` for a falling input
(-3.65 ps), and its largest clock-to-output differences are on
``pcs_data[0]``, up to -2.93 ps for the early arc. Six of the derivative's
228 arcs are over at SS, all for a rising output: the four clock-to-output
arcs of ``pcs_data[0]`` (-3.03 to -3.50 ps) and the early and derated early
arcs of ``scan_out[1]`` (-3.16 ps, and -3.00 ps, which is over 3 ps before
rounding). At FF every arc lies within 3 ps at both levels, and the largest
differences are on the early arc of ``pcs_data[0]`` (-1.32 ps in the block,
-1.60 ps in the derivative). The derivative's arcs over the tolerance come
from port nets (see Port nets). The block's arc of ``pcs_ready`` does not:
the block's worst setup path from ``pcs_ready`` ends at
``u_packer.read_room_q`` through a full adder's arc from ``CON`` to ``SN``,
which the router's timer follows and its Liberty writer leaves out, so the
view gives the margin of the next endpoint, ``u_packer.queue_sop[0]``
(148.25 ps). With those arcs disabled the block's own timing gives the same
148.25 ps, and the path's port net is worth 0.24 ps (views-trial-1). A top
timed with these views must allow for that arc; other ports whose worst
path runs through such an arc were not searched for.

A negative difference means that the view is faster than the block. On
``pcs_ready`` the SS view asks 3.65 ps less setup than the block needs, and
on the derivative's ``pcs_data[0]`` it gives the late clock-to-output 3.03 ps
early (3.18 ps with the derate). A top timed with the SS views must allow that
much more setup margin on these ports. The early arcs over the tolerance err
on the safe side for the top's hold.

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
Release 1.4 keeps at least +10 ps of hold at every corner and in both modes,
with the 8 ps hold uncertainty taken, for the top's flat timing; hold inside
a block has read 4 to 6 ps worse there than in the block alone. The worst
hold paths of each kind, at FF, in sign-off's timing (the same in both
modes):

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - ``brenta_era`` (signoff-11)
     - ``brenta_era_c64`` (signoff-c64-5)
   * - scan input
     - +11.0 ps, a scan hop inside the queues,
       ``u_queues.g_channel[31].park_valid_r`` to
       ``u_queues.g_channel[9].park_half_r``
     - +10.9 ps, a scan hop inside the queues,
       ``u_queues.tag_alloc_q[2]`` to
       ``u_queues.g_tag[2].tag_half_r``
   * - port input
     - +11.0 ps or more, path not read
     - +10.9 ps or more, path not read
   * - register to register (data input)
     - +11.0 ps or more, path not read
     - +10.9 ps or more, path not read
   * - macro input
     - +11.0 ps or more, path not read
     - +10.9 ps or more, path not read
   * - port output
     - +60.7 ps, ``scan_out[55]``
     - +64.2 ps, ``ring_out_data[47]``

Every hold check of the block has at least +14.2 ps at TT and +19.6 ps at SS,
both on a scan hop inside the pacer (``u_pacer.g_queue[10].channel_q[5]`` to
``u_pacer.queue_write[0]``). In the derivative every hold check has at least
+13.2 ps at TT and +17.4 ps at SS, both on a scan hop inside the pacer
(``u_pacer.g_channel[17].recip_q[6]`` to
``u_pacer.g_channel[43].recip_q[6]``). The sign-off reports give the worst
hold path of each corner and not of each kind, so the rows marked not read are
bounded only by the worst path at FF. ``make hold-census`` prints the worst
path of each kind from a sign-off run's own tables.

The block's ECO, eco-3, added 102 delay cells for hold at FF, 72 on scan
inputs, 28 on functional endpoints and 2 on macro inputs. In the stage's own
timing it took the worst hold check at FF from +5.84 ps at the routed start to
+11.04 ps, and setup at SS went from +57.91 to +57.92 ps (route-7). The
derivative's ECO, eco-c64-5, added 180 delay cells, 145 on scan inputs and 35
on functional endpoints. It took the worst hold check at FF from +3.95 ps to
+11.02 ps, and setup at SS stayed at +52.50 ps (route-c64-6).

``make hold-cells`` sorts the hold buffers of the final layout by the
endpoints that they serve. In the own checks of signoff-11 the block held
6,426 of them (473.9 um2, 5.8% of the cells and 2.7% of their area), 6,324
from the flow's hold repair and the ECO's 102. In those of signoff-c64-5 the
derivative held 8,801 (670.0 um2, 7.0% of the cells and 3.4% of their area),
8,621 from the flow's hold repair and the ECO's 180.

.. table:: Hold buffers of ``brenta_era`` by endpoint kind (signoff-11)

   ================================  ========  ======  ====  ======  ==========
   endpoint kind                     buffers   flow    ECO   share   area (um2)
   ================================  ========  ======  ====  ======  ==========
   scan input                        2,781     2,709   72    43.3%   196.8
   functional                        2,491     2,463   28    38.8%   195.1
   macro input                       999       997     2     15.5%   71.6
   more than one kind                155       155     0     2.4%    10.4
   ``scan_en``, port output, clock   0         0       0     0.0%    0.0
   all                               6,426     6,324   102   100.0%  473.9
   ================================  ========  ======  ====  ======  ==========

.. table:: Hold buffers of ``brenta_era_c64`` by endpoint kind (signoff-c64-5)

   ================================  ========  ======  ====  ======  ==========
   endpoint kind                     buffers   flow    ECO   share   area (um2)
   ================================  ========  ======  ====  ======  ==========
   scan input                        3,543     3,398   145   40.3%   249.1
   functional                        3,892     3,857   35    44.2%   315.8
   macro input                       1,313     1,313   0     14.9%   101.0
   more than one kind                53        53      0     0.6%    4.2
   ``scan_en``, port output, clock   0         0       0     0.0%    0.0
   all                               8,801     8,621   180   100.0%  670.0
   ================================  ========  ======  ====  ======  ==========

A top that times the block flat, from its netlist and SPEF, builds its own
clock arrival at ``core_clk`` and ``ring_clk`` and so moves these figures.
No flat timing of the block inside a top was run here.

Parasitics
~~~~~~~~~~

The SPEF files, and the timing abstract written from them, come from
OpenROAD's extraction of the final DEF with the kit's extraction rules and the
cut resistances that the stack set-up writes, the same extraction as the
sign-off command's (``6_final.spef`` equals sign-off's SS file apart from its
date line). The rules hold one model with no corner scaling, so the three SPEF
files carry the same resistance and capacitance, and the corners differ only
in their cell libraries. On the block's final layout the flow reads sign-off's
clock latency within 0.1 ps at every corner (316.1 ps mean at SS), setup at SS
1.0 ps below sign-off's (+57.9 against +58.9 ps) and the same hold at FF
(+11.0 ps; ``make correlate`` in signoff-11's own checks). On the derivative's
layout it reads a mean clock latency 0.1 ps above sign-off's (310.8 against
310.7 ps at SS), setup at SS 0.6 ps below (+52.5 against +53.1 ps) and hold at
FF 0.1 ps above (+11.0 against +10.9 ps; ``make correlate`` in signoff-c64-5's
own checks).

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

In signoff-11 the block's views, built on eco-3, passed the view check with
all 1,528 signal pins of the abstract matching the final DEF, and ``make
test-views`` rejected every broken copy. ``make compare-views`` passed at FF
and failed at SS on the setup arc of ``pcs_ready``, whose port cell leaves
more port net outside the views than the tolerance allows (see Port nets).
By the project's own bar the views are not fit for hand-off at that port,
and elsewhere they are fit as far as these checks go. The block itself is not
signed off while the late-source defect stands (see Almost-full rule of the
source). The arcs of its eight ports with listed port-buffer misses were not
compared.

In signoff-c64-5 the derivative's views, built on eco-c64-5, passed the view
check with all 1,540 signal pins of the abstract matching the final DEF, and
``make test-views`` rejected every broken copy. ``make compare-views``
passed at FF and failed at SS on six arcs of ``pcs_data[0]`` and
``scan_out[1]``, whose port cells leave more port net outside the views than
the tolerance allows (see Port nets). By the project's own bar the views are
not fit for hand-off at those two ports, and elsewhere they are fit as far as
these checks go. The arcs of its eight ports with listed port-buffer misses
were not compared.
