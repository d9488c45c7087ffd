route-6: the block's layout of release 1.3
==========================================

route-6 is ``make eco NUM_CORES=4`` at commit d875db6, from synthesis, on the
RTL of release 1.3 (5256158ea936), which mends the defects F1 to F5 (design
review). Its ECO stage is eco-2. The derivative was built beside it in the
same way (route-c64-5), and both levels went through the same five earlier
builds of the flow, each from synthesis in the working copy:

.. table:: Builds that led to route-6 (48 channels)

   =====  =========================================  ==========  ========  =====================
   build  flow                                       global      overflow  port buffers beyond
                                                     route WNS             4 um, unlisted
   =====  =========================================  ==========  ========  =====================
   1      release 1.2's flow (e270a25)               +68.9 ps    4         2
   2      nets between ports and their buffers       +44.7 ps    2         2
          held against repair from detailed
          placement on
   3      2, and any buffer that is the only cell    +74.2 ps    5         43
          on a port net taken to its pin
   4      the buffer move of 3 alone                 +18.5 ps    8 (stop)  n/a
   5      4, with the port nets held during the      +17.6 ps    8 (stop)  n/a
          repair at global route only
   6      4, at placement density 0.45 (d875db6)     +55.3 ps    1         0
   =====  =========================================  ==========  ========  =====================

In build 1 the two misses were ``ing_data[347]`` and ``ing_data[351]``,
whose only cell on the port net was a buffer 110 um from the pin
(``rebuffer13293``, ``rebuffer13295``). At 64 channels there were 54 of
them. The buffers were already in the database after global placement
(``3_3_place_gp``), and absent after its first step: the timing-driven
repair inside global placement buffered inputs that had no port buffer yet,
and the resize hook then took that buffer for the port buffer and left it
where it stood. Holding the port nets from detailed placement on (build 2)
therefore changed nothing there, and in build 3 it made the clock tree
stage's setup repair pull 337 port buffers off their sites, which went back
and were legalised up to 6 um beyond the row. The hold was dropped, and the
resize hook now moves any buffer that is the only cell on a port net to its
pin (D9).

With that move alone the block's global route ended 8 tracks on 7 edges over
the derated capacity before any repair (``congestion_post_port_buffers``),
all one or two tracks over on horizontal edges at x = 168 to 185 um,
y = 145 to 149 um in the logic, and the stage stopped against the bound of 5.
Holding the port nets during the repair at global route (build 5) did not
touch that and did not keep hold buffers off the port nets of the derivative
either, so it was dropped too. The pile-up is the one that the derivative
met at 0.50, and at the derivative's density of 0.45 the block's global route
left one edge a track over (build 6, route-6).

.. code-block:: text

   port_buffers: 1320 port buffers moved to their pins
   port_sites: 1314 port buffer sites kept, 6 buffers beyond the margin left without one
   port_sites: 0 port buffers put back
   port_sites: 0 port buffers put back
   overflow: 1 tracks on 1 gcell edges over the derated capacity (congestion_post_recover_power.rpt)
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +85.83 ps at slow, overflow 1 edges (1 at the start), 100 cells added

.. table:: route-5 (release 1.1's start) and route-6

   ==============================  ================  ================
   figure                          route-5           route-6
   ==============================  ================  ================
   placement density               0.50              0.45
   global route setup SS, hold FF  +44.2, +10.0 ps   +55.3, +10.0 ps
   global route overflow           3 edges           1 edge
   detailed route violations       0                 0
   routed start setup SS           n/a               +85.84 ps
   routed start hold FF, TT, SS    n/a               +7.60, +12.71,
                                                     +18.71 ps
   ECO delay cells                 111 (eco-1)       100 (eco-2)
   ECO hold FF, setup SS           +11.0, +67.3 ps   +11.00, +85.83 ps
   cells (routed start)            n/a               109,900
   cell area (routed start)        17,163 um2        17,252.9 um2
   wire length (routed start)      n/a               1,317,992 um
   base DEF SHA-256                e5fa04ea6462...   94fb88ca0abe...
   ECO DEF SHA-256                 4e5ccfd8864c...   4f5f8e017f5f...
   ECO GDS SHA-256                 n/a               158d599b43f3...
   ==============================  ================  ================

The floorplan check on the final layout passes: 1,314 of 1,320 port buffers
stand within 4 um of the nearest row to their pins, and the six listed misses
are the scan pairs 46 to 49 over the north macro row, where detailed
placement finds no free site nearer (two of them on hold buffers). The list
shrank from thirteen to these six.
