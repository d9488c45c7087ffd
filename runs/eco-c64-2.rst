eco-c64-2: the post-route timing ECO of route-c64-3
===================================================

The ECO stage on route-c64-3, ``make eco LEVEL=brenta_era_c64`` at commit
89f64f5, with the derivative's floors: the setup bound at SS is the start's
setup WNS less 5 ps (+85.94 ps from +90.94 ps), the overflow bound twelve
edges, and the hold goal +10 ps.

.. code-block:: text

   eco: setup bound at SS 85.94 ps
   eco: after round 0: another round
   eco: 65 endpoints under 11 ps
   eco: 65 delay cells on 65 endpoints
   eco: 130 nets to route again
   eco: after round 1: done
   eco: keeping build/brenta_era_c64/eco/round1.txt
   eco check: PASS round 1: 0 hold checks under 10.0 ps, setup +90.94 ps at slow, overflow 4 edges (4 at the start), 65 cells added

One round was enough: 65 HB1 delay cells on 58 scan inputs, 6 port inputs
and one register input, all at FF. The smallest setup at SS through a
padded pin after the round was +213.1 ps, so no edit was refused.

.. table:: The stage's own timing before and after, functional mode, extracted

   ===========================  ============  ============
   figure                       start         round 1
   ===========================  ============  ============
   setup WNS SS                 +90.94 ps     +90.94 ps
   hold WNS FF                  +7.08 ps      +11.00 ps
   hold WNS TT                  +14.22 ps     +16.83 ps
   hold WNS SS                  +24.42 ps     +25.11 ps
   hold checks under +10 ps     9             0
   hold checks under +15 ps     1,315         1,249
   cells                        122,821       122,886
   cell area                    19,357.6 um2  19,361.4 um2
   overflow edges               4             4
   ===========================  ============  ============

The worst check at the start was the scan input of
``u_ingress.g_channel[14].g_used.open_q`` (+7.08 ps at FF); after the round
the worst is +11.00 ps at FF, on the scan input of
``u_pacer.g_channel[16].credit_q[16]``. The final DEF's SHA-256 is
4ecdf189d9a03f65.... Shift-mode hold and the sign-off figures come from
signoff-c64-2.
