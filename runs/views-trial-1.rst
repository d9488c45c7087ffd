views-trial-1
=============

What lies behind the arcs of release 1.4's timing views that differ from
the block's own timing by more than 3 ps at SS (``compare-views`` in
signoff-11 and signoff-c64-5), and a trial of the flow change that the
documents had named as the cure. Made on 2026-12-24 from 10:20 to 14:50 UTC.
The probe scripts ran in a scratch folder and are not committed; each is
described here with what it read. The trial flow change is not on main, and
no sign-off run was made of its layouts, so none of its figures is a
sign-off figure.

Probes of release 1.4's layouts
-------------------------------

Each probe is a timing session of the router, read as ``compare-views``
reads it: the SS cell libraries, the layout of eco-3 or eco-c64-5, the
views' functional SDC and the SS parasitics that ``make views`` wrote.

``pcs_ready`` at 48 channels (eco-3, the view 148.25 ps, the block 151.90 ps
for a falling input):

* With an input delay of zero, the worst setup path from ``pcs_ready``
  falling ends at ``u_packer.read_room_q`` with slack 989.103 ps, a margin
  of 151.90 ps. It passes through the full adder ``_159390_``
  (``FAx1_ASAP7_75t_L``) from ``CI`` to ``CON`` (41.7 ps) and on from
  ``CON`` to ``SN`` (29.2 ps).
* The next endpoint is ``u_packer.queue_sop[0]`` with slack 992.751 ps,
  3.648 ps more, a margin of 148.25 ps, which is the view's figure.
* With ``set_disable_timing -from CON -to SN`` on all 1,724 full adders of
  the block, the worst endpoint is ``u_packer.queue_sop[0]`` at 992.751 ps
  and ``u_packer.read_room_q`` falls to 996.061 ps. So the router's Liberty
  writer leaves out the adders' arcs from one output to the other, which
  its own timer follows.
* The writer run in the same session, with and without the zero input
  delay on ``pcs_ready``, wrote 148.25 ps both times.
* With the resistance of ``pcs_ready``'s port net set to 0.001 ohm in a copy
  of the parasitics, the path's arrival fell by 0.235 ps only, so the port
  net and its ``BUFx6f`` cell are not the cause.

``pcs_data[0]`` at 64 channels (eco-c64-5, load 11.52 fF):

* The port cell ``output1191`` is an ``HB1xp67`` whose lower left corner
  stands 3.28 um west and 0.61 um south of the pin, with free sites between
  it and the edge. Its port net has 175.5 ohm and 0.456 fF of wire, most of
  both in 2.8 um of M2.
* The derated late arrival at the pin is 629.78 ps for a rising output,
  against 626.60 ps in the view times 1.05. With the port net's resistance
  set to 0.001 ohm it is 628.85 ps: the resistance is worth 0.93 ps, and
  the rest of the difference comes with the net's capacitance on the weak
  cell.

OpenROAD's own writer was tried on eco-3's DEF, as an open tool that might
stand in: it wrote scalar tables, and 118.61 ps for the same setup arc, far
from both figures above, so it was not taken further.

Trial flow
----------

One change to the flow, on the RTL, constraints and flow of release 1.4:
after the global route's repair, each port cell takes the free site nearest
its pin (a row's stretch between placed cells and hard blockages, among the
rows within the cell's present distance), if that is at least one site
nearer, and the touched nets are routed again incrementally. Both levels
were built from placement on (``make eco``, 6 and 7 minutes), then their
views and ``compare-views``:

====================================  =============================  =============================
figure                                48 channels                    64 channels
====================================  =============================  =============================
port cells moved, total distance      1,178, 1,597.9 um              1,179, 1,445.5 um
``pcs_data[0]``'s cell to its pin     2.84 to 1.07 um                3.40 to 1.07 um
``scan_out[1]``'s cell to its pin     not moved (already nearest)    4.10 to 1.04 um
``pcs_ready``'s cell to its pin       2.45 to 1.16 um                2.19 to 1.11 um
global route overflow                 1 edge                         1 edge
ECO setup bound, delay cells          53.02 ps, 102                  47.90 ps, 175
port buffers within 4 um of the       1,510 of 1,510                 1,538 of 1,538
nearest row to their pins
``compare-views`` at SS               FAIL, 1 arc: ``pcs_ready``     PASS, 228 arcs; worst setup
                                      setup fall -3.25 ps; worst     -2.20 ps (``pcs_ready`` fall),
                                      clock-to-output -1.33 ps       worst clock-to-output -1.03 ps
                                      (``ing_afull[0]`` early rise)  (``ing_afull[0]`` early rise)
``compare-views`` at FF               PASS, 208 arcs                 PASS, 228 arcs
====================================  =============================  =============================

The output arcs fall within 1.4 ps at both levels once the port cells stand
at their pins; the block's ``pcs_ready`` arc stays over the tolerance, as
the probes above foretell. The trial's layouts would need both sign-offs
(about 2.5 hours one after the other) before they could be released; they
were not run, and main keeps release 1.4's flow and layouts.
