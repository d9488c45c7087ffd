route-c64-4: the derivative at a reset share of 9, port buffers kept at their pins
===================================================================================

route-c64-4 is ``make eco LEVEL=brenta_era_c64 NUM_CORES=4`` at commit
e40bc05, from synthesis, after the reset share of the derivative went to 9
rows (4597c5d) and the port buffers' sites were kept from detailed placement
to the end of the flow (b82d829). Detailed placement records the site of each
port buffer that it put within 4 um of the nearest row to its pin, and the
setup repair of the clock tree stage and the repair at global route put back
any such buffer that they pull more than 4 um off it. In this build neither
pulled one:

.. code-block:: text

   port_buffers: port_restored11334 restored on ing_data[142]
   port_buffers: 1255 port buffers moved to their pins
   port_sites: 1251 port buffer sites kept, 10 buffers beyond the margin left without one
   port_sites: 0 port buffers put back
   port_sites: 0 port buffers put back
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +70.86 ps at slow, overflow 8 edges (8 at the start), 135 cells added

The same command at 3bf2d75, whose flow settings differ only in the overflow
bound, gave the same final DEFs. At 48 channels ``make eco`` at 3bf2d75 gave
release 1.1's DEFs again (route-5 e5fa04ea6462..., eco-1 4e5ccfd8864c...).

.. table:: route-c64-3 and route-c64-4

   ==============================  ================  ================
   figure                          route-c64-3       route-c64-4
   ==============================  ================  ================
   reset share                     8 rows            9 rows
   placed setup at SS              +62.0 ps          +56.8 ps
   global route setup SS, hold FF  +68.4, +10.0      +45.0, +10.0
   global route overflow           4 edges           8 edges
   detailed route violations       0                 0
   routed start setup SS           +90.94 ps         +70.86 ps
   routed start hold FF, TT, SS    +7.08, +14.22,    +6.96, +13.69,
                                   +24.42 ps         +17.59 ps
   ECO setup bound, delay cells    +85.94 ps, 65     +65.86 ps, 135
   ECO hold at FF, setup at SS     +11.0, +90.9 ps   +10.0, +70.86 ps
   wire length (routed start)      1,484,175 um      1,457,698 um
   base DEF SHA-256                aeeed05ad54f...   6122384cae3c...
   ECO DEF SHA-256                 n/a               8671ec71276b...
   ECO GDS SHA-256                 n/a               f9b5a1aefb10...
   ==============================  ================  ================

The ECO took its setup bound from the routed start (+70.86 ps less 5 ps) and
added 135 delay cells in one round, 118 on scan inputs and 17 on functional
endpoints (``make hold-cells``: 7,554 hold cells in all, 7,419 of them the
flow's). Setup at SS did not move.

Of the eight global-route edges over the derated capacity, five lie at
(189.8 to 193.8, 6.3) um, over the M4 pins of the south-row macro placed at
x = 189.7 um, where 7 tracks are used against 6. The other three lie in the
logic, at (33.6, 45.6), (179.0, 152.8) and (234.8, 160.2) um. Each is one
track over, and detailed routing ended with no violation. The derivative's
bound is now 10 edges in its flow settings and its ECO stage, the 8 reached
here and the block's margin of two (3 reached against 5), in place of 12.

Port buffers on the final layout (``make final-floorplan``): 1,251 of the
1,260 port buffers stand within 4 um of the nearest row to their pins. The
nine beyond it are listed in the make include of the checks: four scan pairs
over the north macro row (``scan_in[52]``, ``[53]``, ``scan_out[50]`` to
``[53]``), whose buffers found no free site within 7 to 16 um of the row
below, and three inputs (``scan_in[13]``, ``scan_in[69]``,
``ing_data[202]``) whose port net a repair or hold buffer took over. Ten
buffers had no kept site after detailed placement. These nine stay as
they are in this release, and the check fails on any other buffer. Its test
case with ``pcs_valid``'s buffer 20 um from its pin fails on that buffer
alone:

.. code-block:: text

   FAIL  port_buffers  1 of 2 buffers more than 4 um beyond the nearest row to their pins, worst first: pcs_valid (output1696) 21.662 um from its pin, 20.702 beyond the nearest row

The timing views of both levels, built by ``make views`` on their ECO
layouts, pass ``make check-views``, ``make test-views`` and ``make
compare-views``. The derivative's comparison now also samples
``ing_afull[63]``, ``scan_in[69]`` and ``scan_out[69]``:

.. code-block:: text

   brenta_era_c64  compare_timing_view: PASS 228 arcs of brenta_era_c64_SS.lib within 3 ps of the block
   brenta_era_c64  compare_timing_view: PASS 228 arcs of brenta_era_c64_FF.lib within 3 ps of the block
   brenta_era_c64  worst early -2.46 ps at pcs_data[511] rise (SS)
   brenta_era      compare_timing_view: PASS 208 arcs of brenta_era_SS.lib within 3 ps of the block
   brenta_era      compare_timing_view: PASS 208 arcs of brenta_era_FF.lib within 3 ps of the block

Not checked here: sign-off of this layout (signoff-c64-3), and a port
buffer's distance at placement, which the floorplan check skips on a placed
DEF.
