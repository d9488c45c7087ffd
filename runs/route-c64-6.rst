route-c64-6: the derivative's layout of release 1.4
===================================================

route-c64-6 is ``make eco LEVEL=brenta_era_c64 NUM_CORES=4`` at commit
e3a8762, from synthesis, on the RTL of release 1.4. Its ECO stage is
eco-c64-5. It went through the same builds as the block, and route-7 gives
them, their causes and the flow changes (D10, D11): the soft blockage over
the corners east of the macro rows took its global route from 23 edges over
the derated capacity to 2, the hard strip behind each row's last macro left
5, and taking inverters and repair buffers on port nets to their pins left 1.

In build 6, before that last change, setup repair at global route had put a
buffer on 95 input nets, mostly ``ing_data[256]`` and above, 110 to 120 um
from their pins beside the ingress registers, and the first inverter of a
rebuffered input was the only cell on 264 port nets. Both are now taken to
their pins:

.. code-block:: text

   port_buffers: 1538 port buffers and inverters moved to their pins
   port_sites: 1529 port buffer sites kept, 9 buffers beyond the margin left without one
   port_sites: 48 repair buffers on port nets moved to their pins
   port_sites: 9 repair buffers on port nets moved to their pins
   overflow: 1 tracks on 1 gcell edges over the derated capacity (congestion_post_port_buffers.rpt)
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +52.50 ps at slow, overflow 1 edges (1 at the start), 180 cells added
   PASS  port_buffers  1530 of 1538 buffers within 4 um of the nearest row to their pins, 8 listed misses beyond it

The eight listed misses are the buffers of the scan pairs 50 to 53 over the
north macro row. The eleven inputs that route-c64-5 listed (hold and repair
buffers at global route) now have their buffer at the pin.

.. table:: route-c64-5 (release 1.3) and route-c64-6

   ==============================  ================  ================
   figure                          route-c64-5       route-c64-6
   ==============================  ================  ================
   global route setup SS, hold FF  +41.3, +10.0 ps   +19.4, +9.8 ps
   global route overflow           1 edge            1 edge
   detailed route violations       0                 0
   routed start setup SS           +75.78 ps         +52.50 ps
   routed start hold FF, TT, SS    +7.32, +9.37,     +3.95, +11.20,
                                   +11.42 ps         +15.83 ps
   ECO delay cells                 130 (eco-c64-4)   180 (eco-c64-5)
   ECO hold FF, setup SS           +11.00, +75.78    +11.02, +52.50
   cells (routed start)            123,818           124,836
   wire length (routed start)      1,494,142 um      1,456,040 um
   port cells within 4 um          1,361 of 1,378    1,530 of 1,538
                                   (inverters not
                                   counted)
   base DEF SHA-256                763174f883aa...   0cc77f46e488...
   ECO DEF SHA-256                 9c31f904bf23...   e30681e74d08...
   ECO GDS SHA-256                 79827feb32cf...   22d56aa1e87a...
   ==============================  ================  ================

Global route setup at SS (+19.4 ps) was the lowest of the builds, and
detailed routing gave +52.5 ps, as the kit's usual gain from global to
detailed routes. Sign-off's figures are in signoff-c64-5.
