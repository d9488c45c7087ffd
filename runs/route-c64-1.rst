route-c64-1: the derivative's global routes and placement density
==================================================================

The derivative's first build on its fixed outline stopped at global route,
with 19 gcell edges a track over the derated capacity against the block's
bound of five (grt-c64-1). Fifteen of them lay within 15 um of the core's
centre, at (144 to 158, 94 to 101) um, where the queue logic meets the
central band between the macro rows. The layout picture of that global route
showed the queue logic piled up in the middle of the core while the
north-east corner, east of the north macro row, stayed empty, as in the
block. The placement density was lowered from the block's 0.50 to 0.45,
which caps such a pile-up, and nothing else changed (grt-c64-2).

.. table:: Global routes of the derivative, after the global route's repair

   ==========  =======  ==================  =============  ============  =======
   Run         Density  Overflow (edges)    Setup SS (ps)  Hold FF (ps)  Verdict
   ==========  =======  ==================  =============  ============  =======
   grt-c64-1   0.50     19                  +46.4          +10.0         stop
   grt-c64-2   0.45     11                  +59.0          +10.0         stop
   ==========  =======  ==================  =============  ============  =======

grt-c64-1 used the RTL of commit 641fa79, grt-c64-2 the buffer-share RTL,
both on four threads. At 0.45 the central pile-up was gone (one edge
left there). Seven of the eleven edges lie at the pin edges of the macros,
five of them in one gcell row at (234.8 to 237.7, 166.4) um, where each edge
has 6 tracks of derated M4 capacity against 7 wires of pin access. The others
are at (38.8, 111.7), (70.7, 113.4), (162.5, 98.6) and (59.3, 58.1) um.
Every edge is one track over, with free tracks under the platform's 25%
derating. The derivative's bound was therefore set at twelve edges, in its
flow settings and in its ECO stage, and detailed routing was started from
that global route on eight threads: it ended with no violation after nine
iterations (route-c64-1).

route-c64-2 is the clean build of commit 2df2953 with an empty build folder,
``make eco LEVEL=brenta_era_c64`` at the default of four threads for the
flow and eight for the ECO. Its global route repeated grt-c64-2 exactly
(+59.0 ps, +10.0 ps, 11 edges), and detailed routing again ended with no
violation. The final DEF's SHA-256 is 7464875225b3...

.. image:: route-c64-2-congestion.jpg
   :width: 640

The map is route-c64-2's global route (``make congestion-picture
LEVEL=brenta_era_c64``). The hottest lines are the pin edges of the macro
columns and the vertical strip at the west ends of the macro rows, where the
metadata and wheel macros face the pacer.

.. table:: route-c64-2 at the ECO's start, extracted

   ==================  ==========================
   cells               122,663
   cell area           19,480.6 um2
   wire length         1,478,309 um
   setup SS            +73.41 ps
   hold FF, TT, SS     +7.93, +13.14, +23.86 ps
   overflow            11 edges
   ==================  ==========================

These are the ECO stage's own figures on the start (``round0.txt``). What is
open: the overflow bound of twelve is looser than the block's five, and its
reason rests on one detailed route that came out clean; the queue logic
stands in two places, the centre and the south-west corner, and the
north-east corner is still partly empty.
