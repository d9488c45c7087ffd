eco-1
=====

The first run of the post-route timing ECO, ``make eco`` at commit c5d1326,
on route-5 as ``make finish`` builds it (final DEF SHA-256 e5fa04ea6462...,
copied unchanged to ``build/eco/start.odb``). The stage ran twice on one
machine, before and inside signoff-6, and gave the same round databases and
the same final DEF (SHA-256 4e5ccfd8864c...) both times. On 2026-12-22 the
whole flow was built again from an empty ``build/`` on a replacement machine
at commit 7ebbd2b (``make eco``, 13 minutes from synthesis to the ECO'd GDS):
route-5's final DEF (e5fa04ea6462...) and the ECO's final DEF
(4e5ccfd8864c...) came out the same again. Each round took under three
minutes at 8 threads.

Cause
-----

Sign-off of route-5 (signoff-4, signoff-5) read hold at FF down to +1.9 ps,
and 31 hold checks at FF were under +10 ps in each mode. ``make
hold-census`` counts them from sign-off's per-endpoint slack tables:

.. code-block:: text

   mode   corner  under_ps  worst_ps   scan_input   port_input     register  macro_input  port_output  total
   func   FF          10.0      1.93           27            4            0            0            0     31
   func   FF          15.0      1.93         1321           88           40            1            0   1450
   func   SS          10.0      1.94            2            0            0            0            0      2
   func   TT          10.0      4.21            2            0            0            0            0      2

Shift mode reads the same. The flow repairs hold at global route with a
10 ps margin on estimated parasitics, and the extraction of the routed
layout took up to 8 ps of it back. All 31 checks under +10 ps at FF are scan
inputs or port inputs (``scan_in[27]``, ``ing_data[176]`` and three
``ring_in_data`` bits), and the worst path between two registers' data pins
had +10.7 ps.

Fix
---

``make eco`` extracts the layout as sign-off does, times it at SS, TT and FF
in functional mode, and puts an LVT delay cell (HB1 to HB4, the smallest that
reaches +15 ps) in front of every endpoint whose hold at any corner is under
+11 ps. The extra picosecond covers the difference between the stage's
timing and sign-off's, which read up to 0.3 ps lower at FF and 0.5 ps lower
at TT on the same layout, and 1.9 ps lower at SS on the two ``scan_in``
paths. An edit stands only if the worst setup at SS through every pin of
the nets that it touches stays at +67 ps (the 62 ps bound and 5 ps for the
reroute) or does not change. Then the new cells are legalized with every
other cell locked, the fill is placed again, the touched nets lose their
wires and are routed again (incremental global route, then detailed route),
and the round's layout is extracted and timed. Rounds continue until no
check is under +11 ps, at most three.

.. code-block:: text

   eco: 110 endpoints under 11 ps
   eco: 110 delay cells on 110 endpoints
   eco: 220 nets to route again
   eco: after round 1: another round
   eco: 1 endpoints under 11 ps
   eco: after round 2: done
   eco: keeping build/eco/round2.txt
   eco check: PASS round 2: 0 hold checks under 10.0 ps, setup +67.27 ps at slow, overflow 3 edges (3 at the start), 111 cells added

Round 1 padded 91 scan inputs, 16 port inputs and 3 register inputs, 109 of
them for FF and one for SS, each with one HB1 cell at the endpoint's own
input. The setup guard withheld no edit: the smallest setup at SS through a
padded pin was +289 ps. The reroute then moved one untouched port input,
``ring_in_data[30]`` into ``u_ring.in_data_q[30]``, from +11.01 to +10.94
ps, and round 2 padded it.

Results
-------

The stage's own timing, functional mode, after extraction of each round's
routed layout:

.. list-table::
   :header-rows: 1

   * - figure
     - start (route-5)
     - round 1
     - round 2 (kept)
   * - delay cells added
     - 0
     - 110
     - 111
   * - core cells
     - 108,239
     - 108,349
     - 108,350
   * - cell area, um2
     - 17,157.45
     - 17,163.87
     - 17,163.93
   * - setup WNS, SS / TT / FF, ps
     - +67.27 / +209.96 / +284.68
     - +67.27 / +209.96 / +284.68
     - +67.27 / +209.96 / +284.68
   * - hold WNS, SS / TT / FF, ps
     - +3.77 / +4.73 / +2.24
     - +11.90 / +13.00 / +10.94
     - +11.90 / +13.00 / +11.00
   * - hold checks under +10 ps, SS / TT / FF
     - 2 / 2 / 30
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - of which at FF: scan inputs, port inputs
     - 27, 3
     - 0, 0
     - 0, 0
   * - hold checks under +15 ps, SS / TT / FF
     - 5 / 13 / 1,450
     - 1 / 2 / 1,339
     - 1 / 2 / 1,338
   * - nets rerouted
     - none
     - 220
     - 2
   * - wire length, um
     - 1,266,559
     - 1,266,619
     - 1,266,619
   * - global-route overflow edges
     - 3
     - 3
     - 3
   * - power at TT, vectorless, mW
     - 141.00
     - 141.00
     - 141.00

The stage counts core cells and their area without fill, taps or macros, and
its power uses the timer's default activity, so these differ from sign-off's
figures. The router reported no violation in either round (empty DRC report),
and the incremental global route stored no new congestion marker, so the
three overflow edges are route-5's.

.. image:: eco-1-congestion.jpg
   :width: 480

The congestion map of round 2, from the router's global route database, is
route-5's: the reroute touched 222 short nets.

The layout picture of the ECO'd layout is the README's (``doc/layout.png``,
drawn by ``make eco``); at its scale the 111 cells are not told apart from
their neighbours.

The stage's timer against sign-off's (review row E6)
----------------------------------------------------

The stage times scan inputs in functional mode, where ``scan_en`` is free
(an ICG with SE held at 1 passes no rising edge in the timer), and sign-off
times them in both modes. The endpoint behind ``scan_in[27]``, the worst
check of 1.0 (the SI pin of ``u_regs.g_channel[8].g_used.entry_q[5]``),
read as follows; the stage's figures after the ECO were read by the stage's
timing script on round 2's database and SPEF, and sign-off's in both modes
alike:

.. list-table::
   :header-rows: 1

   * - hold slack, ps
     - SS
     - TT
     - FF
   * - stage's timer, route-5 (round 0)
     - +3.77
     - +4.73
     - +2.24
   * - sign-off, route-5 (signoff-4)
     - +1.94
     - +4.21
     - +1.93
   * - stage's timer, ECO'd layout (round 2)
     - +32.19
     - +22.44
     - +17.30
   * - sign-off, ECO'd layout (signoff-6)
     - +31.19
     - +21.92
     - +17.64

The stage's timer reads this path up to 1.8 ps higher than sign-off at SS
and 0.5 ps at TT, and 0.3 ps lower at FF after the edit. The edit threshold
of +11 ps and the aim of +15 ps for the delay cell's size leave that
difference inside the margin; sign-off's figures in both modes are the ones
that decide.

Sign-off's frozen check
-----------------------

Sign-off's run of the ECO'd layout (signoff-6, and again signoff-7) held it
to route-5's final DEF: ports, pins, pin order, outline, clock tree,
placement and logic passed, with 111 cells added, none removed, resized or
moved, and 223 nets rerouted, one more than the 222 that the two rounds
destroyed and routed again. No exception is listed.
