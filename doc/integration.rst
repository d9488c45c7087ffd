Brenta-ERA integration
======================

Brenta-ERA is handed to the NPU top as a hardened block. ``make views`` writes
the views below from the final layout into ``build/views``, and ``make
check-views`` and ``make compare-views`` check them.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``brenta_era.gds``
     - the final layout
   * - ``brenta_era.lef``
     - abstract: size, signal pins as placed, supply pins on M7, obstructions
   * - ``brenta_era.v``
     - final netlist, without fill, decap and tap cells
   * - ``brenta_era_SS.lib``, ``_TT``, ``_FF``
     - timing abstract, one Liberty file for each corner
   * - ``brenta_era_SS.spef``, ``_TT``, ``_FF``
     - parasitics that the timing abstract was written from
   * - ``brenta_era_func.sdc``, ``brenta_era_shift.sdc``
     - constraints of each mode against the built clock tree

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

Clock-to-output shortfall
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-to-output arcs leave out the delay of the output port's own net,
from its last driver to the pin. Where the driver sits beside the pin the
arcs are within 2 to 3 ps of the block's own timing (``ing_ready``,
``pcs_valid``, ``ring_out_valid``, ``scan_out[0]``), but where the net is long
they are short, by up to 108 ps at SS and 91 ps at FF among the sampled
outputs (``scan_out[1]``). The late arc is then optimistic for setup at the
top, and the early arc pessimistic for hold. Until the views carry the port
nets, the top must leave 110 ps of setup margin at SS on every path that starts
at a block output.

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

The tolerance is 2 ps. The writer rounds its values to 0.01 ps, and where it
and the comparison trace the same paths they agree within 0.2 ps. 2 ps is
under half of the smallest hold slack that sign-off measured at FF (+4.8 ps)
and a quarter of the hold uncertainty (8 ps). Setup and hold arcs pass. Clock-to-output
arcs fail on the shortfall described above.

.. list-table:: Largest difference, Liberty less block, in ps
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - setup
     - +0.18
     - +0.10
   * - hold
     - +0.00
     - -0.01
   * - clock-to-output, late
     - -108.15
     - -90.91
   * - clock-to-output, early
     - -108.67
     - -91.25
   * - late, times 1.05, against the derated block
     - -113.56
     - -95.46
   * - early, times 0.95, against the derated block
     - -103.23
     - -86.69

Every worst clock-to-output figure is at ``scan_out[1]``. The difference does
not change with the load (90.9 ps at 0.31 fF and 90.6 ps at 23 fF on that
port at FF), which points at the port net rather than the table.
The core scan inputs have no setup arc and no constrained setup path, since
functional mode does not time their setup.

A wrong view fails. ``make test-compare-views`` holds the FF file, in place of
the SS one, against the block's SS timing, and every setup and hold arc fails.

Parasitics
~~~~~~~~~~

The SPEF files, and the timing abstract written from them, come from the
router's extraction (OpenRCX's ``extract_parasitics``) with the platform's
extraction rules. These hold one model with no corner scaling, so the three
SPEF files carry the same resistance and capacitance, and the corners differ
only in their cell libraries. The sign-off command extracts on its own, and
reads about twice the flow's clock latency (288 against 152 ps at SS) with the
same skew. The comparison reads whatever parasitics the views were written
with, so it holds for either extraction.

Abstract LEF
------------

The abstract is the block's outline, 311.146 by 195.216 um, with every signal
pin as the final layout places it and the supply pins ``VDD`` and ``VSS`` on
M7. ``make check-views`` checks each pin against the final DEF in layer and
shape, and against the floorplan's pin plan.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ``ing_*``
     - M4, M6
     - 593
   * - east
     - ``pcs_*``, ``fc_*``
     - M4, M6
     - 666
   * - north
     - ``ring_*``, ``scan_*``, ``core_clk``, ``core_rst_n``
     - M5
     - 269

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
