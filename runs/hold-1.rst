hold-1
======

The landing RTL (a4bff1368e22) from synthesis to the final GDS with the scan
chains ordered again after the clock tree and the new ``scan_en``
constraints (commit b66cf54), by ``make finish CHANNELS=48 NUM_CORES=4``. It
is compared with route-4, which the same command rebuilt on this machine
with identical results before the change.

Cause
-----

``make hold-cells`` on route-4's final database sorts its 14,061 hold
buffers by the endpoints that they pad:

.. code-block:: text

   class           buffers   share   area um2
   scan_input        10613   75.5%      748.6
   scan_enable           0    0.0%        0.0
   functional         1908   13.6%      144.3
   macro_input        1410   10.0%      109.3
   mixed               130    0.9%       10.4
   total             14061  100.0%     1012.6

   scan inputs behind scan_input buffers, by chain hop
     between two gated branches                 9443
     between gated and free branches             730
     same branch, other leaf                     412
     from a scan_in port                          28

The chains were stitched by location before the tree existed, so 13,387 of
the 22,048 hops changed leaf buffer and 11,197 changed clock gate. No hop
between two flops on one leaf buffer carried a hold buffer. A hop between two
gates keeps only the tree above the gates as common path, and with the 5%
early and late derates it needed padding even where the launch clock arrived
up to 15 ps after the capture clock. Hops within one gate needed almost none.

The ``scan_en`` tree carried no hold buffer. It had 416 cells in 29 levels
and took 2.1 ns at SS, and the flow timed its hold although no mode does.

Fix
---

* ``flow/scan_reorder.tcl`` runs in the clock tree hook before repair. It
  keeps each chain's flops, first flop and last flop, groups the flops by
  leaf buffer and orders the groups so that a hop between gates launches as
  late as the tree allows, at a price of 0.5 ps a micron of scan wire. It
  rewrites ``scan_chains.txt`` and ``scan_chain_flops.txt`` from the
  netlist.
* The flow constraints give ``scan_en`` no hold check and 3 ns to settle,
  following the Brenta-ERA specification (Test). Design repair still builds
  its tree for slew, capacitance and fanout.

.. code-block:: text

   scan reorder: before 13387 leaf changes, 11197 gate changes, hold shortfall 228757 ps, chain wire 56131 um
   scan reorder: after   4607 leaf changes,  2512 gate changes, hold shortfall 54640 ps, chain wire 89566 um
   scan reorder: 64 chains, 18134 scan inputs stitched again

Results
-------

.. table:: Hold buffers by class

   ============  =======  =========  ==============  =========
   Class         route-4  area um2   hold-1          area um2
   ============  =======  =========  ==============  =========
   scan input    10,613   748.6      2,349           164.7
   scan enable   0        0          0               0
   functional    1,908    144.3      1,802           145.4
   macro input   1,410    109.3      1,383           112.3
   mixed         130      10.4       26              2.1
   total         14,061   1,012.6    5,560           424.5
   ============  =======  =========  ==============  =========

.. table:: Hold buffers by stage

   =====================  =======  ======
   Stage                  route-4  hold-1
   =====================  =======  ======
   placement repair       642      437
   clock tree repair      9,793    2,824
   global route repair    3,626    2,299
   =====================  =======  ======

.. table:: Final layout

   ===============================  ==============  ==============
   Figure                           route-4         hold-1
   ===============================  ==============  ==============
   cells (no macros, fill, taps)    115,573         107,578
   cell area                        17,631.8 um2    17,025.4 um2
   utilization                      50.2%           49.1%
   ``scan_en`` tree                 416 cells,      408 cells,
                                    29 levels       19 levels
   routed wire                      1,164.8 mm      1,193.4 mm
   global route overflow            2 tracks        1 track
   router violations                0               0
   setup at SS, global route        +38.6 ps        +57.7 ps
   setup at SS, final               +43.9 ps        +74.2 ps
   hold at FF, final                +5.3 ps         +8.9 ps
   power, flow's report (SS)        117 mW          128 mW
   power, registers at 10% (SS)     82.2 mW         82.0 mW
   longest chain                    347             347
   ===============================  ==============  ==============

The final slacks are the functional mode's, read from the final database
with the flow's own SPEF at both corners. The flow's final report gives no
slack, since ``SKIP_REPORT_METRICS`` is set.

The flow's power rises by 11 mW although the cells fall. Its activity is
propagated without vectors, through the scan inputs too, so a new chain
order changes the activity of every register output. With every register
output set to 10% activity the two layouts agree within 0.2 mW, and the
longer scan wires add 0.15 mW of switching power.

Sign-off timing
---------------

``signoff run signoff/brenta_era.toml --only timing,crossings -j 2`` on the
final layout, against signoff-2 on route-4:

.. table:: Worst slack, extracted

   ===================  =========  ========
   Check                signoff-2  hold-1
   ===================  =========  ========
   setup, func, SS      +68.6 ps   +87.3 ps
   setup, func, TT      +209.2 ps  +217.4 ps
   setup, func, FF      +282.1 ps  +288.5 ps
   setup, shift, SS     +818.5 ps  +836.9 ps
   hold, func, FF       +4.8 ps    +8.7 ps
   hold, func, TT       +7.4 ps    +16.0 ps
   hold, func, SS       +10.9 ps   +25.7 ps
   hold, shift, FF      +4.8 ps    +8.7 ps
   ===================  =========  ========

The run passed crossings (6 of 6 items), electrical (13 of 13), parasitics
(3 of 3), corners (11 of 11) and slack (36 of 36). It was then ended from
outside by a termination signal after 2 h 14 min, while the timing audits
that report as clocks, sdc, constrained and exceptions were still running,
so those have no verdict on this layout. The slacks above are the worst of
each mode and corner in its setup and hold reports.

The worst hold path is still a scan hop between two gates, from
``u_pacer.g_channel[0].stamp_q[7]`` to ``u_pacer.g_channel[3].credit_q[6]``,
whose clock gates hang on the same leaf buffer. The crossings check finds
no chain that ends on a synchronizer's first stage.

Checks
------

``make final-floorplan`` and ``make check-floorplan`` pass, with 64 chains
and the longest at 347 flops, and the chain list is unchanged from route-4.
``make scan-shift`` passes on the final netlist with the new order:

.. code-block:: text

   SCAN SHIFT PASS: 64 chains, 22112 flops, 667 shift cycles, 20640 scan_out bits and the last 16 cycles of every stage compared

``make test-scan-shift`` still fails on each of its broken inputs, and
``make test-hold-cells`` fails on a layout without hold buffers and on one
whose hold buffer reaches no endpoint.

Notes
-----

Each chain keeps its flops, so about 2,500 hops still cross between clock
gates, and most of the 2,349 scan input buffers sit on them. Chains made of
whole gated branches would need the chains cut again after the tree, which
moves flops between chains and their scan ports.

An earlier run with a 2 ns settling limit on ``scan_en`` missed it by
185 ps after placement, kept a tree of 1,503 cells, and ended with 4,850
hold buffers (2,454 on scan inputs). The difference in the functional and
macro classes between that run and hold-1 comes from the changed placement,
not from the chain order.
