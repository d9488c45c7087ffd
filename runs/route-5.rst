route-5
=======

The RTL with every array read defined (commit 2282f8a, RTL d58fe6f4fc94)
from synthesis to the final GDS, on the fixed outline, with the port buffers
at their pins, the scan chains ordered again after the clock tree, the
``scan_en`` timing of the specification and the final SPEF from the same
extraction as sign-off's. It was built by ``make signoff NUM_CORES=4`` from
a clean checkout of commit 458e57a, and the same sources built in a working
copy gave a byte-identical final DEF (SHA-256 e5fa04ea6462...). The flow's
stages took 295 s on four threads. signoff-4 is its sign-off.

Global route
------------

The first build of these sources, at the platform's placement density of
0.60, stopped at global route with six gcell edges a track over the derated
capacity, against the flow's bound of five. The congestion map showed the
whole logic area between the macro rows near capacity, while the strips
beside the macro rows and along the east edge stayed nearly empty. The
overflowing edges were single gcells, scattered, each one track over. A
lower target density spreads the logic into the empty strips, and the cells
fill 39% of the free area, so the density was lowered and nothing else
changed.

.. table:: Global route at three placement densities

   ===========  =======  ===================  =============  ============  =======
   Run          Density  Overflow (edges)     Setup SS (ps)  Hold FF (ps)  Verdict
   ===========  =======  ===================  =============  ============  =======
   grt-5        0.60     6                    +43.6          +10.0         stop
   grt-6        0.55     7                    +56.6          +10.1         stop
   route-5      0.50     3                    +44.2          +10.0         route
   ===========  =======  ===================  =============  ============  =======

grt-5 ran on eight threads, the other two on four. The 0.55 run shows that
the count moves by a few edges from one placement to the next, so the bound
of five is met with little margin. The figures are after the global route's
repair, at estimated parasitics.

.. image:: route-5-congestion.jpg
   :width: 640

The map is route-5's global route, drawn by ``make congestion-picture
CONGESTION_PICTURE=runs/route-5-congestion.jpg`` from ``5_1_grt.odb``. The
logic now reaches the west strip and the east edge, and the three
overflowing edges lie at (217, 144), (139, 163) and (246, 177) um.

Hold buffers
------------

``make hold-cells`` on the final database, against route-4's (hold-1 has
the analysis):

.. table:: Hold buffers by the endpoint that they pad

   ==============  =======  =======
   Class           route-4  route-5
   ==============  =======  =======
   scan input      10,613   2,719
   scan enable     0        0
   functional      1,908    1,827
   macro input     1,410    1,361
   mixed           130      21
   total           14,061   5,928
   ==============  =======  =======

The chain order after the tree cut the leaf buffer changes along the chains
from 13,470 to 4,956 and the clock gate changes from 11,327 to 2,654, for
35 mm more scan wire (59.1 to 94.3 mm). Of the scan inputs still padded,
2,221 follow a hop between two gated branches.

Timing through the stages
-------------------------

.. table:: Worst slack after each repair, functional mode

   ===================  =============  ============  ============
   Stage                Setup SS (ps)  Hold FF (ps)  Hold buffers
   ===================  =============  ============  ============
   placement repair     n/a            n/a           541
   clock tree repair    +55.3          +10.0         2,830
   global route repair  +44.2          +10.0         2,587
   ===================  =============  ============  ============

Slack on paths into or out of a macro rests on the macros' typical-only
views and is an estimate. The extracted figures of the final layout are in
:doc:`signoff-4`.

``make clock-report CLOCK_STAGE=final`` on the final SPEF:

.. code-block:: text

   Clock     Corner   Sinks  Min (ps) Mean (ps)  Max (ps)     Skew    Macros Slew (ps)
   core_clk  slow     21860     285.2     306.9     330.5     45.2  -78..-12      37.5
   core_clk  typical  21860     204.0     225.0     239.8     35.8   -62..-1      37.5
   core_clk  fast     21860     158.8     179.1     196.1     37.3   -53..+5      37.5
   ring_clk  slow       252     117.6     120.3     128.3     10.7         -      26.1
   ring_clk  typical    252      84.2      86.8      95.2     10.9         -      26.1
   ring_clk  fast       252      66.3      68.6      76.7     10.4         -      26.1

Final layout
------------

.. table:: route-4 and route-5

   ==============================  ==============  ==============
   Figure                          route-4         route-5
   ==============================  ==============  ==============
   synthesized cells               94,945          94,677
   placed cells                    115,573         108,362
   cell area                       17,631.8 um2    17,162.8 um2
   utilization                     50.2%           49.4%
   SLVT cells                      0.4%            0.6%
   routed wire                     1,164.8 mm      1,265.0 mm
   router violations               0               0
   ==============================  ==============  ==============

``make final-floorplan`` passes every item, the outline among them (die
311.146 x 195.216 um, 60,740.7 um2), and ``make power-sources`` finds the
sign-off configuration's IR source points unchanged, since the fixed
outline keeps every M7 strap where it was.
