route-4
=======

The landing RTL (commit 5095e1e, RTL a4bff1368e22) from synthesis to the
final GDS, with the macros of each back-to-back pair abutting exactly
(commit c1caf5a), by ``make finish CHANNELS=48 NUM_CORES=8``. It took 291 s
on eight threads.

Macro spacing
-------------

route-2 and route-3 ended with twelve router markers between back-to-back
macros that stood 10 or 20 nm apart, because each slot was rounded up to
whole sites. ``flow/macros.tcl`` now places the second macro of a pair at
the first one's exact edge, and keeps only the row start and the pin
channels on the site grid. The floorplan check accepts no gap between
back-to-back macros, and rejects the old 20 nm gaps in its test case.

.. table:: Router violations

   ========  =================================  ==========
   Run       Back-to-back gap                   Violations
   ========  =================================  ==========
   route-3   10 nm (register files), 20 nm      12
   route-4   0                                  0
   ========  =================================  ==========

Timing through the stages
-------------------------

Slack on paths into or out of a macro rests on the macros' typical-only
views and is an estimate (see the specification's section on macro views
and estimates).

.. table:: Worst slack after each repair, functional mode

   ===================  =============  ============  =============
   Stage                Setup SS (ps)  Hold FF (ps)  Hold buffers
   ===================  =============  ============  =============
   clock tree repair    +53.3          +10.0         9,793
   global route repair  +38.6          +10.0         3,626
   ===================  =============  ============  =============

Placement repair added 642 more hold buffers. The global route ended two
tracks over the derated capacity on two gcell edges, within the flow's
bound of five, and detailed routing closed with no violation and no
antenna fault.

The clock report after the tree (``make clock-report CLOCK_STAGE=cts``,
estimated wires) gives:

.. code-block:: text

   Clock     Corner   Sinks  Min (ps) Mean (ps)  Max (ps)     Skew    Macros Slew (ps)
   core_clk  slow     21860     262.2     297.5     329.5     67.4   -65..-6      33.9
   core_clk  typical  21860     188.9     217.1     249.1     60.2  -47..+14      33.9
   core_clk  fast     21860     148.2     173.2     205.1     56.9  -37..+26      33.9
   ring_clk  slow       252     153.7     154.5     157.8      4.0         -      28.8
   ring_clk  typical    252     110.8     111.9     116.6      5.8         -      28.8
   ring_clk  fast       252      87.1      88.4      93.6      6.4         -      28.8

The extracted figures of the final layout are in :doc:`signoff-2`.

Routing congestion
------------------

.. image:: route-4-congestion.jpg
   :width: 640

The map shows the global route's usage over its capacity in each gcell
(0.57 um square), over all layers, as OpenROAD's routing congestion heat
map draws it. It was made from ``5_1_grt.odb`` by ``make congestion-picture
CONGESTION_PICTURE=runs/route-4-congestion.jpg``. The capacity is the
derated one, 25% below the tracks on every layer.

.. table:: Global route usage over all layers

   =================================  ==============  ================
   item                               horizontal      vertical
                                      (M2, M4, M6)    (M3, M5, M7)
   =================================  ==============  ================
   usage over capacity, whole block   65.4%           63.4%
   gcells at 90% or more              12.1%           4.3%
   gcells over capacity               0               0
   =================================  ==============  ================

Of the 186,390 gcells, 9,270 (5.0%) reach 90% over all layers together.
The fullest lie in the central band between the macro rows and along x =
55 um, where wheel bank 1's pins and the metadata channel face the west
strip. The macros read as full because their obstructions count as used
tracks on M2 to M4. The pin channels stay near half full.

Final layout
------------

``make final-floorplan`` on the final DEF:

.. code-block:: text

   PASS  utilization   50.2% of the core (target 48 +/- 3)
   PASS  aspect        core 309.096 x 193.050 um, 1.601:1 west to east (target 1.6 within 2%)
   PASS  orientation   19 macros, R0 and MY only, fixed
   PASS  macro_rows    rows of four facing pairs north and south, metadata and wheel banks west
   PASS  blockages     9 pin channels under hard blockages
   PASS  pins          west 593 (M4, M6), east 666 (M4, M6), north 269 (M5), south 0
   PASS  layers        routing M2 to M7, nothing above M7
   PASS  slvt          450 of 115573 cells, 0.4% (limit 32%)
   PASS  scan_chains   64 chains for 64 scan inputs, longest 347 flops (limit 400)

The flow sizes the core from the synthesized area, so the die differs
slightly from route-3's: the M7 straps end 55 nm higher and stand up to
64 nm further east. The IR source points in the sign-off configuration were
therefore taken again from the final DEF.
