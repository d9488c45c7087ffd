route-c64-5: the derivative's layout of release 1.3
===================================================

route-c64-5 is ``make eco LEVEL=brenta_era_c64 NUM_CORES=4`` at commit
d875db6, from synthesis, on the RTL of release 1.3 (5256158ea936). Its ECO
stage is eco-c64-4. It went through the same builds as the block, which
route-6 gives with their causes.

.. table:: Builds that led to route-c64-5 (64 channels)

   =====  =========================================  ==========  ========  =====================
   build  flow                                       global      overflow  port buffers beyond
                                                     route WNS             4 um, unlisted
   =====  =========================================  ==========  ========  =====================
   1      release 1.2's flow (e270a25)               +30.2 ps    3         54
   2      port nets held from detailed placement     +44.8 ps    2         58
   3      2, and the sole-buffer move                +40.2 ps    4         2
   4      the sole-buffer move alone                 +41.3 ps    1         11
   5      4, port nets held at global route only     +41.3 ps    1         11
   6      4 (d875db6)                                +41.3 ps    1         11
   =====  =========================================  ==========  ========  =====================

Build 6 gave build 4's figures exactly (cells, slack at each corner, ECO
cells), since the block's density setting does not reach the derivative,
which sets 0.45 itself.

.. code-block:: text

   port_buffers: 1375 port buffers moved to their pins
   port_sites: 1369 port buffer sites kept, 6 buffers beyond the margin left without one
   port_sites: 1 port buffers put back
   port_sites: 0 port buffers put back
   overflow: 1 tracks on 1 gcell edges over the derated capacity (congestion_post_recover_power.rpt)
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +75.78 ps at slow, overflow 1 edges (1 at the start), 130 cells added

The eleven unlisted misses of build 4 are hold buffers that the repair at
global route put between the pin and the port buffer, beside the loads, on
``ing_data[432]``, ``[440]``, ``[444]``, ``[479]``, ``[480]``, ``[483]``
and ``[492]`` (up to 94.8 um from the pin) and on ``scan_in[50]``,
``[55]`` and ``[62]``, and a repair buffer on ``scan_in[3]`` (32.8 um).
Holding the port nets against that repair (build 5) left every one of them
in place, so the repair does not keep to a held net here. They are listed as
misses in the floorplan check, with the scan pairs 50 to 53 over the north
macro row, 17 in all, against 9 in release 1.2. Whether the timing views
still agree with the block is the view comparison's to tell (signoff-c64-4).

.. table:: route-c64-4 (release 1.2) and route-c64-5

   ==============================  ================  ================
   figure                          route-c64-4       route-c64-5
   ==============================  ================  ================
   global route setup SS, hold FF  +45.0, +10.0 ps   +41.3, +10.0 ps
   global route overflow           8 edges           1 edge
   detailed route violations       0                 0
   routed start setup SS           +70.86 ps         +75.78 ps
   routed start hold FF, TT, SS    +6.96, +13.69,    +7.32, +9.37,
                                   +17.59 ps         +11.42 ps
   ECO delay cells                 135               130
   ECO hold FF, setup SS           +10.0, +70.86 ps  +11.00, +75.78 ps
   cells (routed start)            n/a               123,818
   wire length (routed start)      1,457,698 um      1,494,142 um
   base DEF SHA-256                6122384cae3c...   763174f883aa...
   ECO DEF SHA-256                 8671ec71276b...   9c31f904bf23...
   ECO GDS SHA-256                 f9b5a1aefb10...   79827feb32cf...
   ==============================  ================  ================
