route-7: the block's layout of release 1.4
==========================================

route-7 is ``make eco NUM_CORES=4`` at commit e3a8762, from synthesis, on the
RTL of release 1.4, which mends the pacer's defect F6 (design review). Its
ECO stage is eco-3. The derivative was built beside it in the same way
(route-c64-6), and both levels went through the same seven earlier builds of
the flow, each from synthesis or from the stage whose inputs changed, in the
working copy:

.. table:: Builds that led to route-7 and route-c64-6 (global route at SS; overflow in edges over the derated capacity, bound 5 at 48 channels and 10 at 64)

   =====  ===========================================  ============  ============
   build  flow                                         48 channels   64 channels
   =====  ===========================================  ============  ============
   1      release 1.3's flow (d875db6)                 +55.6 ps,     +45.4 ps,
                                                       12 (stop)     23 (stop)
   2      each pair's read registers in a region at    +60.8 ps,     +46.7 ps,
          the mouth of its channel (20 x 8 um)         26 (stop)     44 (stop)
   3      all read registers in one region between     refused by    refused by
          the macro rows                               placement     placement
   4      a partial blockage (20%) over the corners    refused by    refused by
          east of the rows                             placement     placement
   5      a soft blockage over those corners           +61.6 ps, 12  +28.4 ps, 2
   6      5 and a hard strip of 25 um behind the last  +46.9 ps, 4   +49.8 ps, 5
          macro of each row
   7      6, with inverters as port buffers and        +41.6 ps, 1   +19.4 ps, 1
          repair buffers on port nets taken to their
          pins (e3a8762 but the ECO's setup bound)
   =====  ===========================================  ============  ============

In build 1 the derivative's 23 edges were all one track over on M6 at x =
249.7 to 251.9 um, y = 0.6 to 21 um, the last gcell column over the south
row's last macro. Their nets were the read data of words 8 and 10 to their
read registers (``rd_out`` to ``read_q``). The packer had moved to the
south-east, and 343 read registers of the south row stood in the corner
beside it, level with the macros, where the read data pins lie (0 to 18 um
above the macros' lower edge). Their wires ran along the row on M6, the only
horizontal layer over the macros (9 tracks a gcell, 6 after derating). The
block's 12 edges were the same at the north row's east end, over word 7: 45
of its read registers and 64 hold buffers of its ``wd_in`` pins (30 more of
word 6) stood east of it. Word 7 faces west, so a hold buffer of a pin more
than 16.7 um above the channel mouth was legalised behind the macro, and both
wires of the net crossed it.

Holding the registers at their channel mouths (build 2) moved the overflow to
the mouths, where 128 read data wires of each pair left horizontally. One
region between the rows (build 3) stopped global placement (GPL-0301, the
top level at 164% and 167%), because the placer keeps every other cell out of
a region. A partial blockage (build 4) put the corners' taps under a
blockage, which detailed placement refuses (DPL-0033). A soft blockage
(build 5) emptied the corners in global placement and cured the derivative,
but the block's 12 edges stayed, since hold buffers are legalised after
global placement. A hard strip behind the last macro (build 6), wider than
the deepest pin's distance to the mouth less the macro's width, left the
mouth the nearer site, and no hold buffer stands behind word 7 any more
(D10). The floorplan check's new ``corners`` item holds both blockages.

Build 6's final floorplan check then failed on port buffers: 6 unlisted at
48 channels and 95 at 64, where setup repair at global route had put a
buffer on ``ing_data`` inputs up to 120 um from the pin. Reading the port
nets showed more: the first inverter of a pair with which global placement's
repair rebuffers an input was the only cell on 287 and 264 port nets, all
more than 10 um from the pin, and neither the resize hook nor the check
counted inverters. The same held for release 1.3's layouts (190 and 160
inputs, up to 137 um), so those wires were outside the timing views there
too, unseen. Build 7 counts an inverter that is the only cell on a port net
as a port buffer, and moves a repair buffer that took a port net to its pin
after the tree's repair and after the repair at global route (D11):

.. code-block:: text

   port_buffers: 1510 port buffers and inverters moved to their pins
   port_sites: 1501 port buffer sites kept, 9 buffers beyond the margin left without one
   port_sites: 161 repair buffers on port nets moved to their pins
   port_sites: 8 repair buffers on port nets moved to their pins
   overflow: 1 tracks on 1 gcell edges over the derated capacity (congestion_post_port_buffers.rpt)
   eco check: FAIL round 1: 0 hold checks under 10.0 ps, setup +57.92 ps at slow, overflow 1 edges (1 at the start), 102 cells added

The ECO check failed only on the block's setup bound, fixed at 62 ps since
release 1.0's start of +67 ps. The routed start of build 7 had +57.91 ps and
the ECO left +57.92 ps. The bound now comes from each level's own start less
the rerouting margin of 5 ps, as it did for the derivative, and the stage
passed unchanged (route-7 and eco-3).

.. code-block:: text

   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +57.92 ps at slow, overflow 1 edges (1 at the start), 102 cells added
   PASS  corners       hard strip behind each row's last macro, soft blockage over the rest of each east corner
   PASS  port_buffers  1502 of 1510 buffers within 4 um of the nearest row to their pins, 8 listed misses beyond it

The eight listed misses are the buffers of the scan pairs 46 to 49 over the
north macro row (45.9 to 60.1 um from their pins, 7.3 to 14.8 um beyond the
row below).

.. table:: route-6 (release 1.3) and route-7

   ==============================  ================  ================
   figure                          route-6           route-7
   ==============================  ================  ================
   global route setup SS, hold FF  +55.3, +10.0 ps   +41.6, +10.0 ps
   global route overflow           1 edge            1 edge
   detailed route violations       0                 0
   routed start setup SS           +85.84 ps         +57.91 ps
   routed start hold FF, TT, SS    +7.60, +12.71,    +5.84, +8.66,
                                   +18.71 ps         +12.47 ps
   ECO delay cells                 100 (eco-2)       102 (eco-3)
   ECO hold FF, setup SS           +11.00, +85.83    +11.04, +57.92
   cells (routed start)            109,900           110,448
   cell area (routed start)        17,252.9 um2      17,253.7 um2
   wire length (routed start)      1,317,992 um      1,291,536 um
   port cells within 4 um          1,314 of 1,320    1,502 of 1,510
                                   (inverters not
                                   counted)
   base DEF SHA-256                94fb88ca0abe...   939c4f60149a...
   ECO DEF SHA-256                 4f5f8e017f5f...   d0a4a8ccf657...
   ECO GDS SHA-256                 158d599b43f3...   4b3e60d122f0...
   ==============================  ================  ================

Setup at SS is 28 ps lower than route-6's. Sign-off's figures and the worst
paths are in signoff-11. Not checked here: the sign-off itself, which
follows.
