eco-c64-1: the post-route timing ECO of the derivative
======================================================

The block's ECO stage on the derivative's routed layout, ``make eco
LEVEL=brenta_era_c64`` at commit 2df2953, from route-c64-2 as ``make
finish`` builds it (final DEF SHA-256 7464875225b3..., copied unchanged to
the stage's start). The stage is the block's, with two floors taken from
the derivative's own start rather than from release 1.0: the setup bound at
SS is the start's setup WNS less 5 ps, never below 0, and the overflow bound
is the derivative's global-route floor of twelve edges. The hold goal is
the block's +10 ps.

.. code-block:: text

   eco: setup bound at SS 68.41 ps
   eco: after round 0: another round
   eco: 74 endpoints under 11 ps
   eco: 74 delay cells on 74 endpoints
   eco: 148 nets to route again
   eco: after round 1: done
   eco: keeping build/brenta_era_c64/eco/round1.txt
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +73.41 ps at slow, overflow 11 edges (11 at the start), 74 cells added

One round was enough. The 74 endpoints under +11 ps were 67 scan inputs and
7 port inputs, all at FF, each padded by one HB1 delay cell. The smallest
setup at SS through a padded pin was +970.1 ps, far above the guard of
+73.41 ps (bound and margin), so no edit was refused. The check counts are
lines of the stage's report, one for each endpoint and corner.

.. table:: The stage's own timing before and after, functional mode, extracted

   ===========================  ============  ============
   figure                       start         round 1
   ===========================  ============  ============
   setup WNS SS                 +73.41 ps     +73.41 ps
   hold WNS FF                  +7.93 ps      +11.00 ps
   hold WNS TT                  +13.14 ps     +17.10 ps
   hold WNS SS                  +23.86 ps     +25.65 ps
   hold checks under +10 ps     17            0
   hold checks under +15 ps     1,224         1,149
   cells                        122,663       122,737
   cell area                    19,480.6 um2  19,484.9 um2
   overflow edges               11            11
   ===========================  ============  ============

The worst check at the start was the scan input of
``u_queues.g_channel[15].open_r`` (+7.93 ps at FF), whose chain comes from a
flop of channel 43. After the round the worst is +11.00 ps at FF, on the
scan input of ``u_pacer.g_channel[62].credit_q[0]``. The final DEF's
SHA-256 is 6fecb33e4469...

Shift-mode hold and the sign-off figures come from the derivative's
sign-off, signoff-c64-1. No check was left under +10 ps after the round,
so the goal stays at +10 ps and no hold item is listed.

Rebuilt from an empty build folder on another machine at commit 10169ad,
``make eco LEVEL=brenta_era_c64`` gave the same final DEFs (route-c64-2
7464875225b3..., eco-c64-1 6fecb33e4469...) and netlist (4b1afbb99646...).
``make eco`` at the same commit, side by side with it, gave the block's
route-5 DEF e5fa04ea6462..., eco-1's 4e5ccfd8864c... and the block's
synthesized netlist 798d0acfc2f8..., as released in 1.1.
