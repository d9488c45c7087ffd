route-c64-3: the derivative with its four port buffers restored
================================================================

signoff-c64-1 found four inputs, ``ing_data[306]``, ``[311]``, ``[315]``
and ``[317]``, whose nets ran from the pin to an AO32 gate and a flop of
``u_ingress.skid_beat`` with no port buffer. Global placement buffers every
port; its timing-driven repair pass, kept at iteration 170, had removed
these four, as ``3_3_place_gp.odb`` of route-c64-2 shows. The resize hook
(``flow/port_buffers.tcl``) now puts a buffer back at the pin of every
input other than a clock that reaches more than one pin, before the port
buffers are moved to their pins:

.. code-block:: text

   port_buffers: port_restored10926 restored on ing_data[306]
   port_buffers: port_restored10927 restored on ing_data[311]
   port_buffers: port_restored10928 restored on ing_data[315]
   port_buffers: port_restored10929 restored on ing_data[317]
   port_buffers: 4 port buffers restored
   port_buffers: 1344 port buffers moved to their pins

In the block at 48 channels it restores none, and ``make eco`` at commit
89f64f5 gave route-5's and eco-1's final DEFs again (e5fa04ea6462...,
4e5ccfd8864c...).

route-c64-3 is ``make eco LEVEL=brenta_era_c64`` at commit 89f64f5 on four
threads (eight for the ECO stage), from synthesis and global placement
unchanged, with the resize step and everything after it run again.

.. table:: route-c64-2 and route-c64-3

   ==============================  ================  ================
   figure                          route-c64-2       route-c64-3
   ==============================  ================  ================
   placed setup at SS              +79.6 ps          +62.0 ps
   placed cells, cell area         113,790,          114,175,
                                   18,426 um2        18,450 um2
   utilization placed              47.8%             47.8%
   global route setup SS, hold FF  +59.0, +10.0      +68.4, +10.0
   global route overflow           11 edges          4 edges
   detailed route violations       0                 0
   routed start setup SS           +73.41 ps         +90.94 ps
   routed start hold FF, TT, SS    +7.93, +13.14,    +7.08, +14.22,
                                   +23.86 ps         +24.42 ps
   routed cells, cell area         122,663,          122,821,
                                   19,480.6 um2      19,357.6 um2
   wire length                     1,478,309 um      1,484,175 um
   final DEF SHA-256               7464875225b3...   aeeed05ad54f...
   ==============================  ================  ================

Four buffers moved the placement enough to change every later figure. The
worst placed path is again the packer's burst size from the register file
(``u_regs.short_words_q[3]`` to ``u_packer.current_words[3]``, +62.0 ps),
so placement's target (within about 5% of the period) is met with margin,
and the picker's round-robin
start follows at +63.9 ps. The pick itself, the pacer's read multiplexer
and almost-full to the west pins have +188.0, +185.7 and +278.7 ps (``make
report-place LEVEL=brenta_era_c64``). The four edges of the global route
over the derated capacity are three at (189.2 to 190.4, 156.2 to 158.5) um,
at the south edge of the north macro row, and one at (57.6, 61.0) um; each
is one track over. The packer now fills the north-east corner that stayed
empty in route-c64-2 and in the block (``doc/layout_c64.png``).

.. image:: route-c64-3-congestion.jpg
   :width: 640

The map is route-c64-3's global route (``make congestion-picture
LEVEL=brenta_era_c64``).
