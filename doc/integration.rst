Brenta-ERA integration
======================

Brenta-ERA is one flat hard block, placed twice in the NPU, once for each
16-lane Interlaken port. Each copy takes packet beats on its west edge,
sends bursts to the transmit protocol layer on its east edge, and is reached
by the register ring, the clocks, the resets and scan on its north edge. It
uses metal up to M7, where the product's stack ends. This document gives
what the chip needs to place, supply, time and test the two copies.
The figures are those of release 1.1: the ECO'd layout eco-1 (route-5 with
111 hold delay cells added after routing) and its sign-off signoff-7, at
commit 7ebbd2b with the RTL of commit 2282f8a. Where a figure of release 1.0
(route-5, signoff-4) is given beside it, the text says so.

Outline and placement
---------------------

.. table:: Outline

   =============================  ============================================
   die                            311.146 x 195.216 um, 60,740.7 um2
   core box                       (1.026, 1.080) to (310.122, 194.130) um
   metal                          M1 to M7, nothing on V7 and above
   macros                         16 ``fakeram_256x64``, 1 ``fakeram7_256x32``,
                                  2 ``fakeregfile_128x64``, inside the core
   =============================  ============================================

The outline is derived in the floorplan notes. Every sign-off figure is for
the block in R0. A copy may also be placed mirrored (MX or MY) where the
top's pin plan and grid allow it, because mirroring changes no layer and no
wire length inside the block:

* MX exchanges north and south, so the ring, clock, reset and scan pins
  face south.
* MY exchanges west and east, so the ingress pins face east and the
  transmit pins face west.

No rotated placement (R90, R270) is allowed, because the pins and straps
then change direction against the top's preferred layers.

Each copy must be placed so that its track grids coincide with the top's on
every layer from M2 to M7. The block's grids start from its origin as the
abstract's ``TRACKS`` statements give them, for example M7 at x = 0.016 um
with a 0.064 um pitch. The die width is not a whole number of M7 pitches,
so an MY copy needs an origin offset of its own to stay on the grid.

Pins
----

The pins stand on three edges and alternate between layers as below. Their
order along each edge is given in the floorplan notes.

.. table:: Pins by edge and layer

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
carries no pin.

Supply
------

VDD and VSS enter on M7 only. The block has 166 straps of each supply,
0.544 um wide, running the full die height from 0 to 195.216 um. They are
the abstract's supply pins, and their x positions are listed in the
sign-off configuration (``signoff/brenta_era.toml``, section ``power``) as
the points where the IR analysis feeds them.

.. table:: M7 straps

   ===================  ==================  =====  ============
   region               x (um)              pairs  pitch (um)
   ===================  ==================  =====  ============
   west strip           1.026 to 35.822     12     2.752
   macro columns        35.822 to 246.512   131    1.600
   east strip           246.512 to 310.122  23     2.752
   ===================  ==================  =====  ============

The top must feed every strap at both ends, at the north and south die
edges, since the IR analysis of the block places its sources there (0.272
um inside each edge). With a strap fed at one end only, the drop figures
below no longer hold. The stack ends at M7, so the connection is the top's
own M7 straps continued across the north and south edges on the same x.

.. table:: Static IR drop at TT (estimate)

   ===========================  ===========  ===========
   item                         VDD          VSS
   ===========================  ===========  ===========
   limit, block and top         3% (21 mV)   3% (21 mV)
   block, signoff-7             1.60%        1.68%
                                (11.2 mV)    (11.7 mV)
   left to the top              1.40%        1.32%
                                (9.8 mV)     (9.3 mV)
   current per copy             212.5 mA     212.5 mA
   ===========================  ===========  ===========

The drop and the current rest on the assumed macro power and are estimates.
The share left to the top is the drop allowed from the chip's supply to the
strap ends of each copy.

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

The two clocks are asynchronous. In signoff-7 the mean clock latency of
``core_clk`` at SS was 306.9 ps and the skew among the port registers 22.4
ps, as in 1.0: the ECO added no clock cell. The top balances its own clock tree against the latency in the Liberty
views.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized inside the block by two flops of its own domain. Either may be
asserted alone at any time. After a core reset the block clears its wheel
banks for 128 cycles before it accepts the first beat (see the interface
document).

``ring_node_id`` is the copy's address on the register ring. It is static
and must be tied to a different constant in each copy, before the ring
reset is released. It is timed as a ``ring_clk`` input.

The port budgets of the functional mode, as the functional constraints set
them, are these:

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

The block holds 64 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` common to all. Chains stay within one
clock domain.

.. table:: Scan chains (route-5; the ECO changed no chain)

   ==========  ============  ===============================
   chain       clock         flops
   ==========  ============  ===============================
   0           ``ring_clk``  252
   1 to 62     ``core_clk``  347 each
   63          ``core_clk``  346
   all                       22,112
   ==========  ============  ===============================

A full shift takes 347 cycles. Both clocks run at 10 ns in scan shift
mode.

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
pin (placed there ahead of repair after global placement), and the 1 to 3 um
of net left beyond it is worth at most 2.4 ps at SS. Before that change,
buffers pulled toward the logic left nets of up to 250 um, and the arcs fell
short by up to 108 ps at SS (``scan_out[1]``).

Comparison with the block's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` times the block itself at SS and FF with the view's
own layout, parasitics and constraints, and holds the Liberty arcs against
it. The sample covers every interface: 17 core inputs (``ing_*``,
``pcs_ready``, ``fc_*``, two core scan inputs), 5 ring inputs (``ring_*``,
``scan_in[0]``), 11 core outputs (``ing_ready``, ``ing_afull``, ``pcs_*``, two
core scan outputs) and 4 ring outputs (``ring_out_*``, ``scan_out[0]``). Each
input gets an input delay of zero and no driver, so the arcs are read at zero
slew, and each output gets a load of 11.52 fF, a load index of every
clock-to-output table.

* Setup and hold arcs are compared with the derated block. The margin of an
  arc is the largest over the endpoints that the port reaches: data arrival
  less clock latency plus the setup time, or clock latency less data arrival
  plus the hold time.
* Clock-to-output arcs are compared with the block without derates, and,
  scaled by the top's 0.95 and 1.05, with the derated block.

The tolerance is 3 ps: the port net left beyond each buffer (up to 2.4 ps at
SS) and the writer's rounding to 0.01 ps. It is under the smallest hold slack
that sign-off measured at FF and under half of the hold uncertainty (8 ps).

.. list-table:: Largest difference, Liberty less block, in ps (eco-1, in signoff-7's own checks)
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - setup
     - +0.17
     - +0.08
   * - hold
     - -0.00
     - -0.00
   * - clock-to-output, late
     - -1.98
     - -0.73
   * - clock-to-output, early
     - -2.31
     - -1.06
   * - late, times 1.05, against the derated block
     - -2.08
     - -0.77
   * - early, times 0.95, against the derated block
     - -2.20
     - -1.01

The core scan inputs have no setup arc and no constrained setup path, since
functional mode does not time their setup.

A wrong view fails. ``make test-compare-views`` holds the FF file, in place of
the SS one, against the block's SS timing, and every setup and hold arc fails.

Hold margin inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract carries the block's internal paths only through its arcs, so a
top that reads the Liberty files sees none of the block's own hold margin.
Release 1.1 keeps at least +10 ps of hold at every corner and in both modes,
with the 8 ps hold uncertainty taken, for the top's flat timing; hold inside
a block has read 4 to 6 ps worse there than in the block alone. The worst
hold paths of each kind, at FF, in sign-off's timing (the same in both
modes):

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - release 1.0 (signoff-4)
     - release 1.1 (signoff-7)
   * - scan input
     - +1.9 ps, ``scan_in[27]`` into a flop behind a clock gate
     - +11.0 ps, a scan hop inside the pacer
   * - port input
     - +8.2 ps, ``ing_data[176]``
     - +10.9 ps, ``ring_in_data[4]``
   * - register to register (data input)
     - +10.7 ps, ``u_ingress.skid_beat[68]`` to ``u_ingress.in_beat[68]``
     - +11.1 ps, ``u_ingress.skid_beat[104]`` to ``u_ingress.in_beat[104]``
   * - macro input
     - +15.0 ps, write data into a buffer SRAM
     - +15.0 ps, the same path
   * - port output
     - +54.8 ps, ``scan_out[31]``
     - +54.1 ps, ``scan_out[31]``

At TT and SS every hold check of 1.1 has at least +11.8 ps. In 1.0 the
``scan_in[27]`` path had +4.2 ps at TT and +1.9 ps at SS. ``make
hold-census`` prints these figures from a sign-off run's own tables.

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
differ only in their cell libraries. On the ECO'd layout the flow reads the
same clock latency as sign-off at every corner (306.9 ps mean at SS), the
same setup slack (+67.3 ps at SS) and hold at FF 0.7 ps below sign-off's
(+10.2 against +10.9 ps; ``make correlate`` in signoff-7's own checks).

Abstract LEF
------------

The abstract is the block's outline, 311.146 by 195.216 um, with every signal
pin as the final layout places it and the supply pins ``VDD`` and ``VSS`` on
M7. ``make check-views`` checks each pin against the final DEF in layer and
shape, and against the floorplan's pin plan, which the Pins section above
gives by edge and layer.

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
section on macro views and estimates gives what each rests on.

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
names, ``build/flow/results/asap7/brenta_era/eco`` for 1.1 by default and
``.../base`` with ``LAYOUT=base`` for 1.0 (``VIEW_SOURCE`` names another
results folder) and checks them, and ``make test-views`` also runs the
check on four broken copies, which it must reject. The rules are in
``flow/views.mk``. Each corner is written in a router session of its own,
so ``make -j 3 views NUM_CORES=1`` writes the three corners side by side.

.. table:: Views in ``build/views``

   =============================  ============================================
   file                           contents
   =============================  ============================================
   ``brenta_era.gds``             final layout
   ``brenta_era.lef``             abstract: outline, pins, M7 straps and
                                  obstructions
   ``brenta_era.v``               final netlist
   ``brenta_era_<corner>.lib``    timing model, SS, TT and FF
   ``brenta_era_<corner>.spef``   parasitics, SS, TT and FF
   ``brenta_era_<mode>.sdc``      constraints, func and shift
   =============================  ============================================
