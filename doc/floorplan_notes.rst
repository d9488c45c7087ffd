Floorplan and power grid notes
==============================

The block is a 1.6 to 1 rectangle, long side west to east, with the sixteen
data macros in two rows of eight against the north and south core edges and
the metadata macro and wheel banks at the west ends of the rows. Ingress
logic takes the west strip, the packer the east strip, and the queues,
pacer, picker and calendar the central band between the rows. Macros, pins
and the grid are placed by ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``, which read every size from the core box and the macro
masters at run time. The figures below are those of the built layout
(route-4, on the frozen RTL), and the power and drop figures are those of
its sign-off (signoff-2).

Outline
-------

The frozen RTL placed 16,401 um2 of cells in place-4, counting taps, port
buffers and the cells that repair adds before the clock tree. The macros
take 12,148.8 um2 (16 x 702.24, 351.12 and 2 x 280.90 um2), so cells and
macros come to 28,549.8 um2. At the starting utilization of 48% this needs
59,479 um2, which at 1.6 to 1 is 308.5 x 192.8 um. Rounded up to whole
sites (0.054 um) and rows (0.27 um) the core is 309.096 x 193.050 um.

.. table:: Built core and die

   ============================  ==========================================
   sites                         5,724 (309.096 um)
   rows                          715 (193.050 um)
   core box                      (1.026, 1.080) to (310.122, 194.130) um
   aspect                        1.601 to 1
   die                           311.146 x 195.216 um, 60,740.7 um2
   utilization                   47.8% placed (place-4), 50.2% final
                                 (route-4)
   ============================  ==========================================

The die adds a margin of about 1.03 um on the west and east and 1.08 um on
the south and north, which the M7 straps cross to reach the block edges. Its
area stays under the specification's die-area limit of 60,750 um2. Both
boxes are fixed in the flow settings (``DIE_AREA`` and ``CORE_AREA``), so
that a change of the netlist no longer moves the outline, the straps or the
IR source points, and the floorplan check holds the built boxes to them. The
final utilization is higher than the placed one because the clock trees
and hold repair add about 1,230 um2 of cells.

The core height of 715 rows is not a multiple of eight rows (2.16 um, 45 M4
tracks), so ``flow/macros.tcl`` moves each macro row inward by less than one
M4 track (48 nm) to put the macro pins on tracks. The south row stands at
1.104 um, 24 nm above the core edge, and the north row ends at 194.112 um,
18 nm below it.

Macro rows
----------

Each data row is four facing pairs. The west macro of a pair is MY, with its
pins on its east edge, and the east macro is R0, with its pins on its west
edge. Pairs abut back to back with no gap, and only the row start and the
pin channels are on the site grid. Data word i is placed directly above word
i + 8, so both beats of a column meet at the same place in the central band.
The metadata macro (MY) and wheel bank 0 (R0) form a fifth facing pair west
of word 0. Wheel bank 1 (R0) backs onto word 8 with its pins facing the west
strip.

.. table:: Row widths

   ==================================  ===========  ========
   item                                x (um)       um
   ==================================  ===========  ========
   pair pitch (2 x 16.72 + 12.042)                  45.482
   four data pairs                     64.584 to    181.928
                                       246.512
   north row with metadata, wheel 0    35.822 to    210.690
                                       246.512
   south row with wheel 1              56.224 to    190.288
                                       246.512
   west strip, north and south         from 1.026   34.796,
                                                    55.198
   east strip                          to 310.122   63.610
   macro row depth from the die edge                43.104
   ==================================  ===========  ========

The data rows are centred on the core, and the east strip is wider than the
west strip because the metadata macro and wheel bank 0 extend the north row
westward. No row beside a macro is shorter than 14 um, so no blockage closes
a row end.

Pin channels
------------

A data macro has 139 signal pins on its M4 edge (64 write data, 64 read
data, 8 address, write enable, chip enable and clock), so a pair puts 278
signals into its channel. They leave the pins on M4 and run along the
channel on M3 (0.036 um pitch) and M5 (0.048 um pitch), 48.6 vertical tracks
per um. Each signal needs a via onto M3 or M5 beside its pin and the core
grid's M5 straps cross the channel, so about half of those tracks can be
used. This gives 278 / 24.3 = 11.4 um, and the channel is 223 sites, 12.042
um between the macro edges. The metadata and wheel bank 0 channel carries
285 signals (75 and 210) in the same width.

The mouth of each channel holds the write drivers and the hold buffers of
the pair's inputs. The read registers are placed between the rows toward the
packer, which stands at the east edge.

Blockages
---------

Every pin channel gets a hard placement blockage, nine in all. Each reaches
one row halo (2 um) past the macros' inner edges, and the rows under it are
cut, because the tap cell step cuts rows only around macros and would
otherwise leave short rows with end caps in the channels. The channel
between the metadata macro and wheel bank 0 is as deep as wheel bank 0
(33.6 um), from 158.512 um to the core edge. The macros are placed LOCKED.

The corners east of the macro rows, level with the macros, get two more
blockages each. A row's read data leaves its macros near the row's south
edge (north row) or the die edge (south row), and over the macros only M6
runs horizontally. Read registers placed in the corner beside the packer drew
their wires along the row on M6, and global route overflowed where they came
down (23 edges at 64 channels, 12 at 48). A soft blockage from the row's end
to the core's east edge keeps global placement out of the corner, and the
registers then stand between the rows. The last macro of each row faces
west, so a hold buffer of one of its pins more than a macro width above the
channel mouth was legalised behind it, and its two wires crossed the macro.
A hard blockage 25 um wide behind the last macro, with its rows cut, makes
the mouth the nearer site even for the deepest pin (39 um above the mouth,
against 16.72 + 25 um). East of it the rows stay for the port buffers of the
east pins, which detailed placement may place under the soft blockage.

Pins
----

West and east pins alternate between M4 and M6 and are spread evenly, each
on the nearest free track of its layer. West pins stop below the north macro
row, where M4 would meet the metadata macro and its channel.

.. table:: Pins of the built block

   ======  =====  =====  ================  ==============
   edge    layer  pins   span (um)         mean pitch
                                           (um)
   ======  =====  =====  ================  ==============
   west    M4     297    1.212 to 151.980  0.51
   west    M6     296    1.488 to 151.760  0.51
   east    M4     333    1.212 to 193.692  0.58
   east    M6     333    1.488 to 194.000  0.58
   north   M5     269    3.228 to 309.852  see below
   south   none   0
   ======  =====  =====  ================  ==============

The west edge runs from south to north as ``ing_data[0]`` to
``ing_data[255]``, the control and status pins (``ing_valid``,
``ing_ready``, ``ing_sop``, ``ing_eop``, ``ing_error``, ``ing_channel``,
``ing_empty``, ``ing_afull``), then ``ing_data[256]`` to
``ing_data[511]``. Every data bit feeds both macro rows, so bit order alone
sets the spread.

The east edge starts at the south end with the eight flow-control lanes,
each as ``fc_valid[i]``, ``fc_cal_reset[i]`` and its 16 ``fc_status`` bits,
next to the calendar. The output words follow from word 7 up to word 0, each
followed by its ``pcs_ctrl`` bit. ``pcs_ready`` and ``pcs_valid`` stand
between words 4 and 3, in the middle of the output stage that
``pcs_ready`` enables.

On the north edge (M5) the 138 ring pins are 0.288 um apart from the east
end westward (262.284 to 309.852 um), stepping over the scan pairs that fall
among them. This is over the north part of the packer strip, the largest
free placement area on the north edge, where the ring node and register file
are placed. The 64 scan pairs are spread over the whole width from east to
west, one pair per 4.83 um column with the two pins 0.48 um apart, so that
chain 0, which holds the ring_clk flops, ends beside the ring node.
``core_rst_n``, ``core_clk`` and ``scan_en`` stand at the middle, 0.96 um
apart (154.620, 155.580 and 156.540 um).

Power grid
----------

.. table:: Grid layers

   =====  ==========  ==========  ==========  ===============================
   layer  direction   width (um)  pitch (um)  use
   =====  ==========  ==========  ==========  ===============================
   M1     horizontal  0.018       0.54        follow-pin rails
   M2     horizontal  0.018       0.54        follow-pin rails
   M5     vertical    0.12        5.4         core straps
   M5     vertical    0.12        2.16        over each macro, to its M4 pins
   M6     horizontal  0.288       5.4         straps, 5.3% per rail
   M7     vertical    0.544       1.6         over the macro columns, 34%
   M7     vertical    0.544       2.752       over the west and east strips,
                                              19.8%
   =====  ==========  ==========  ==========  ===============================

Each M7 region holds a whole number of VDD and VSS pairs, centred in it on
the M7 track pitch (0.064 um). Pitches are the strap width over the region's
share, rounded up to whole tracks.

.. table:: M7 straps of the built block

   ======================  ==================  =====  =================
   region                  x (um)              pairs  width per rail
                                                      (um)
   ======================  ==================  =====  =================
   west strip              1.026 to 35.822     12     6.53
   macro columns           35.822 to 246.512   131    71.26
   east strip              246.512 to 310.122  23     12.51
   all                                         166    90.30 (29.2% of
                                                      the core width)
   ======================  ==================  =====  =================

The M7 straps are the block's supply pins and run the full die height, from
0 to 195.216 um. Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7, and
the macro grid joins M4 to M5 and M5 to M6. The M6 to M7 arrays use a cut
pitch of 0.34 x 0.08 um, because the default array puts V6 cuts 34 nm apart
and the rules ask for 45. The macro grid's halo is half the row halo above
and below each macro, so that the core M5 straps still reach the first rail
beside it.

M7 width
~~~~~~~~

The specification feeds each rail at both ends of its M7 straps and gives
M7 at most 13 mV of the 21 mV static drop. In signoff-2 the block draws
148.2 mW at TT, 211.7 mA per rail at 0.7 V. The macros take 123.6 mW
(176.6 mA) and the logic and clock trees 24.6 mW (35.1 mA). Both figures are
estimates (see the specification's section on macro views and estimates).
The macro current is drawn over the two macro rows of depth d = 43.1 um at
the strap ends, and the logic current over the central band of height
b = L - 2d, with the strap length L = 195.2 um. Half of each comes in from
each end, so the drop where the two halves meet is

.. math::

   \Delta V = \frac{\rho}{W}\left(\frac{I_m}{2}\cdot\frac{d}{2}
              + \frac{I_l}{2}\left(\frac{L}{2} - \frac{b}{4}\right)\right)

With rho = 0.4 ohm per square this is 0.4 x (88.3 mA x 21.6 um + 17.6 mA x
70.4 um) / W = 1.26 V um / W. The built width of 90.3 um per rail gives
13.9 mV, and the 13 mV budget would need 96.6 um (31.2% of the core width).

M6 shares the current sideways between straps, so the drop follows the total
M7 width rather than where the straps stand. The straps are denser over the
macro columns, which draw most of the current and need little vertical
signal routing, and sparser over the strips, where the ingress and the
packer route.

The hand estimate exceeds the M7 budget by 0.9 mV, mainly because the macro power
came out at 1.7 times the 72 mW assumed when the grid was sized. The IR
analysis of the built grid (signoff-2, an estimate on the same power) gives
11.9 mV (1.70%) on VDD and 11.8 mV (1.69%) on VSS for the whole grid,
rails and vias included, with the peak near (248.5, 101.9) um, at the
middle of the strap length just east of the macro columns. The hand model
is therefore conservative, and the grid was not widened. The cause of the
difference was not traced.

The rest of the budget (8 mV) is for M6, M5, the vias and the rails. M6
carries current at most half a strap pitch (0.8 to 1.4 um) to M7, and the
M2 rails at most 2.7 um to an M5 strap, so both stay well under 1 mV.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF (with the LEFs) or a
database, the flow settings and the scan chain list, prints PASS or FAIL for
each item and exits with 1 if any item fails or any input can't be read.

.. table:: Check items

   ===========  ============================================================
   item         target
   ===========  ============================================================
   utilization  cells, taps and macros over the core, 48% +/- 3 points
   aspect       core width over height 1.6 within 2%, long side west to east
   orientation  19 macros, R0 or MY only, fixed
   macro_rows   data 0 to 7 flush north and 8 to 15 flush south, centred,
                word i above word i + 8, MY and R0 pairs with an 11 to 13 um
                channel, pairs less than one site apart, metadata and wheel
                bank 0 west of word 0, wheel bank 1 west of word 8
   blockages    a hard placement blockage over every pin channel
   corners      a hard blockage 25 um behind the last macro of each row, and
                a soft one over the rest of each east corner
   pins         ``ing_*`` west on M4 or M6, ``pcs_*`` and ``fc_*`` east on
                M4 or M6, all others north on M5, none south
   layers       MIN_ROUTING_LAYER M2 and MAX_ROUTING_LAYER M7 in the flow
                settings, no wire, via or pin above M7
   slvt         at most 32% of the cells are SLVT
   scan_chains  one line per chain (index, length, clock), each index a scan
                input listed once, at most 400 flops each
   ===========  ============================================================

.. table:: Check inputs

   ==========================  ===================================================
   variable                    meaning
   ==========================  ===================================================
   FLOORPLAN_CHECK_DESIGN      placed DEF or database
   FLOORPLAN_CHECK_LEFS        technology LEF first, then the cell and macro LEFs
                               (default TECH_LEF, SC_LEF and ADDITIONAL_LEFS)
   FLOORPLAN_CHECK_CONFIG      flow settings, default ``flow/config.mk``
   FLOORPLAN_CHECK_CHAINS      chain list, default ``build/flow/scan_chains.txt``
   ==========================  ===================================================

``tests/cases/floorplan`` holds a floorplan with data word 3 turned R180 and
``scan_in[0]`` on the south edge, on which the check must fail.

The 64-channel derivative
-------------------------

The derivative ``brenta_era_c64`` is built by the same scripts on its own
outline (``flow/config_c64.mk``, which takes every other setting from
``flow/config.mk``). Its trial placement (run record place-c64-1) placed
18,551 um2 of cells, which with the macros' 12,148.8 um2 needs 63,957.9 um2
of core at 48%, or 319.893 x 199.933 um at 1.6 to 1.

.. table:: The derivative's core and die

   ============================  ==========================================
   sites                         5,924 (319.896 um)
   rows                          741 (200.070 um)
   core box                      (1.026, 1.080) to (320.922, 201.150) um
   aspect                        1.599 to 1
   die                           321.946 x 202.236 um, 65,109.1 um2
   utilization                   47.8% placed (route-c64-2)
   ============================  ==========================================

The die keeps the block's margins. The data columns stay centred in the
width, from 69.984 to 251.912 um, with the metadata macro and wheel banks at
their west ends, and the rows against the north edge (159.120 to 201.120
um) and the south edge (1.104 to 43.104 um). The core height of 741 rows
again puts the rows a fraction of an M4 track inside the core edges. The
pin channels are 12.042 um wide, as in the block.

Both levels place their logic at a target density of 0.45. At 0.50 the
derivative's queue logic piled up in the centre of the core and global
routing left 19 edges over the derated capacity (route-c64-1), and the
block's logic on the RTL of release 1.3 left 8 tracks over at about (185,
146) um (route-6).

The M7 straps follow the wider core: 14 VDD and VSS pairs over the west
strip, 131 over the macro columns at the block's 1.6 um pitch and 25 over
the east strip, 170 pairs in all, running the die height from 0 to 202.236
um. The IR source points at both ends of each strap (340 a rail) are listed
in ``signoff/brenta_era_c64.toml`` from the final DEF by ``make
power-sources LEVEL=brenta_era_c64``. The 70 scan pairs are spread over the
north edge as the block's 64 are.
