Runs
====

Each run starts from synthesis at ``CHANNELS=48``. Placement runs used
``NUM_CORES=4`` and stop after timing repair after placement; clock tree and
routing runs use ``NUM_CORES=8`` and end at the stage named in the table
(``make cts``, ``grt``, ``route`` or ``finish``). The RTL was not committed
when these runs were made, so each run is named by its commit and by the
first 12 hex digits of the SHA-256 of ``rtl/*.sv`` taken in name order, as
synthesis read them.

Timing comes from a different source at each stage. Placement rows are read
by ``make report-place`` with ideal clocks. Clock tree rows are the repair
hook's report on propagated clocks and estimated wires, and global and
detailed routing rows the global-route report after its repair. The sign-off
rows are the sign-off command's, on extracted parasitics: timing-1 on
route-2 with the timing checks alone, signoff-1 on route-3 and signoff-2 and
signoff-3 on route-4 and signoff-4 and signoff-5 on route-5 with all of them, and timing-2 on hold-1 with the
timing and crossings checks.
Their DRC column gives the markers that the sign-off routing check counts.
Setup is taken at the slow corner (SS) and hold at the fast corner (FF), in
the functional mode. Slack on paths through the macros rests on their
typical-only views, so WNS and hold are estimates wherever such a path may
be the worst; in signoff-2 the worst macro path was 1.5 ps behind the
setup WNS. TNS is the sum over failing endpoints. Overflow is that of global
placement up to placement, and from routing on the tracks over the global
router's derated capacity. DRC counts the router's violations. Cell area
counts standard cells, taps and end cells, without fill. Utilization counts
cells and macros over the core, as the floorplan check does.

.. table:: Runs

   ==========  ==========  ================  ========  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======
   Run         Date        Commit, RTL       CHANNELS  Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cell area   Utilization  SLVT
                                                                                       WNS (ps)                   (um2)
   ==========  ==========  ================  ========  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======
   place-1     2026-12-21  5633d09,          48        placement   +78.5     0         +0.5      0.099     n/a    16,214      52.2%        0.8%
                           acd8f2de3d46
   place-2     2026-12-21  5633d09,          48        placement   +58.8     0         +0.5      0.099     n/a    16,285      47.9%        0.2%
                           9eb199ce6c11
   place-3     2026-12-21  5633d09,          48        placement   +78.1     0         +0.3      0.100     n/a    16,355      48.0%        3.8%
                           47d60ea1440b
   cts-1       2026-12-21  a90c46c,          48        clock tree  +9.2      0         +9.3      n/a       n/a    18,235      51.2%        0.7%
                           5088c7f6aaa6
   cts-2       2026-12-21  a90c46c,          48        clock tree  +51.3     0         +10.0     n/a       n/a    17,607      50.0%        0.7%
                           cad95e20bb56
   cts-3       2026-12-21  a90c46c,          48        clock tree  +67.0     0         +10.0     n/a       n/a    n/a         49.6%        n/a
                           e3ee3e307017
   route-1     2026-12-21  a90c46c,          48        detailed    +59.6     0         +10.0     3         214    n/a         50.2%        n/a
                           751e2d4db691                route
   route-2     2026-12-21  a90c46c,          48        finish      +18.4     0         +10.0     1         12     17,644      50.1%        0.4%
                           b80f3906c974
   route-3     2026-12-21  611ca7a,          48        finish      +47.5     0         +10.0     1         12     17,483      49.7%        0.6%
                           de017f516b8b
   timing-1    2026-12-21  a90c46c,          48        sign-off    +27.1     0         +6.5      n/a       n/a    17,644      50.1%        0.4%
                           b80f3906c974                timing
   signoff-1   2026-12-21  611ca7a,          48        sign-off    +87.5     0         +7.3      n/a       0      17,483      49.7%        0.6%
                           de017f516b8b
   place-4     2026-12-21  a6e4c29           48        placement   +82.0     0         +0.4      n/a       n/a    16,401      47.8%        0.3%
   route-4     2026-12-21  c1caf5a,          48        finish      +38.6     0         +10.0     2         0      17,632      50.2%        0.4%
                           a4bff1368e22
   signoff-2   2026-12-21  c1caf5a,          48        sign-off    +68.6     0         +4.8      n/a       0      17,632      50.2%        0.4%
                           a4bff1368e22
   signoff-3   2026-12-21  c1caf5a,          48        sign-off    +68.6     0         +4.8      n/a       0      17,632      50.2%        0.4%
                           a4bff1368e22
   extract-1   2026-12-21  061a568,          48        finish      +38.6     0         +10.0     2         0      17,632      50.2%        0.4%
                           a4bff1368e22
   hold-1      2026-12-21  b66cf54,          48        finish      +57.7     0         +10.0     1         0      17,025      49.1%        0.7%
                           a4bff1368e22
   timing-2    2026-12-21  b66cf54,          48        sign-off    +87.3     0         +8.7      n/a       n/a    17,025      49.1%        0.7%
                           a4bff1368e22                timing
   grt-5       2026-12-21  0c006dd,          48        global      +43.6     0         +10.0     6         n/a    n/a         n/a          n/a
                           d58fe6f4fc94                route
   grt-6       2026-12-21  c507672 with      48        global      +56.6     0         +10.1     7         n/a    n/a         n/a          n/a
                           density 0.55,               route
                           d58fe6f4fc94
   route-5     2026-12-21  458e57a,          48        finish      +44.2     0         +10.0     3         0      17,163      49.4%        0.6%
                           d58fe6f4fc94
   signoff-4   2026-12-22  458e57a,          48        sign-off    +67.3     0         +1.9      n/a       0      17,163      49.4%        0.6%
                           d58fe6f4fc94
   signoff-5   2026-12-22  9ae28b7,          48        sign-off    +67.3     0         +1.9      n/a       0      17,163      49.4%        0.6%
                           d58fe6f4fc94
   eco-1       2026-12-22  c5d1326 and       48        post-route  +67.3     0         +11.0     3         0      17,164      49.4%        0.6%
                           7ebbd2b,                    ECO
                           d58fe6f4fc94
   signoff-6   2026-12-22  c5d1326,          48        sign-off    +67.3     0         +10.9     n/a       0      17,169      49.4%        0.6%
                           d58fe6f4fc94
   signoff-7   2026-12-22  7ebbd2b,          48        sign-off    +67.3     0         +10.9     n/a       0      17,169      49.4%        0.6%
                           d58fe6f4fc94
   signoff-8   2026-12-22  59fca1d,          48        sign-off    +67.3     0         +10.9     n/a       0      17,169      49.4%        0.6%
                           d58fe6f4fc94
   route-6     2026-12-24  d875db6,          48        finish      +55.3     0         +10.0     1         0      17,253      49.5%        0.8%
                           5256158ea936
   eco-2       2026-12-24  d875db6,          48        post-route  +85.8     0         +11.0     1         0      17,259      49.5%        0.8%
                           5256158ea936                ECO
   signoff-10  2026-12-24  d875db6,          48        sign-off    +85.9     0         +11.0     n/a       0      17,264      49.5%        0.8%
                           5256158ea936                (SIGNOFF
                                                       OPEN)
   grt-7       2026-12-24  8786b68 with      48        global      +55.6     0         +10.0     12        n/a    n/a         n/a          n/a
                           release 1.3's               route
                           flow,                       (stop)
                           b3bc281c0ef9
   route-7     2026-12-24  e3a8762,          48        finish      +41.6     0         +10.0     1         0      17,254      49.5%        1.0%
                           b3bc281c0ef9
   eco-3       2026-12-24  e3a8762,          48        post-route  +57.9     0         +11.0     1         0      17,260      49.5%        1.0%
                           b3bc281c0ef9                ECO
   signoff-11  2026-12-24  57e736c,          48        sign-off    +58.9     0         +11.0     n/a       0      17,265      49.5%        1.0%
                           b3bc281c0ef9                (SIGNOFF
                                                       OPEN)
   ==========  ==========  ================  ========  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======

Records:

* :doc:`place-1`: core sized before the scan swap, utilization over the
  floorplan target
* :doc:`place-2`: core resized, every placement target met
* :doc:`cts-1`: SRAM clock pins on their own buffers, HB cells for hold
  repair (cts-2 and cts-3 are in its table)
* :doc:`route-1`: register file pins reached along M4, fill of every
  flavour
* :doc:`route-2`: the first layout through the GDS
* :doc:`place-4`: the landing RTL placed, the placed timing bar met
* :doc:`route-4`: back-to-back macros abutting, no router violation
* :doc:`signoff-2`: the whole sign-off of route-4, every check passing on
  its items
* :doc:`signoff-3`: the same with the pending list empty, ``SIGNOFF PASS``
* :doc:`extract-1`: route-4 again, with the final SPEF and the clock report
  in agreement with sign-off's extraction
* :doc:`route-5`: the defined RTL reads, port buffers at their pins, chains
  in tree order and the fixed outline, placed at a density of 0.50 after
  grt-5 and grt-6 overflowed at global route
* :doc:`signoff-4`: the whole sign-off of route-5, ``SIGNOFF PASS`` with
  the die-area goal and the pending list empty
* :doc:`hold-1`: scan chains ordered again after the clock tree, no hold
  check on ``scan_en``, hold buffers from 14,061 to 5,560 (timing-2 is in
  its record)
* :doc:`signoff-5`: the release run of 1.0, ``make signoff`` with the
  release bars from a clean checkout of 9ae28b7: ``SIGNOFF PASS`` with the
  ``record`` check, every own check passing, route-5 rebuilt exactly
* :doc:`eco-1`: the post-route timing ECO on route-5, 111 delay cells in
  two rounds, no hold check under +10 ps at any corner, setup unchanged
* :doc:`signoff-6`: the first sign-off of the ECO'd layout with ``--record``,
  ``SIGNOFF PASS`` with ``frozen``; one own check (the timing comparison)
  failed on its own reading of the report
* :doc:`signoff-7`: the recording run of 1.1 after that fix, ``SIGNOFF PASS``
  with ``frozen`` and every own check passing
* :doc:`signoff-8`: the release run of 1.1 from a clean checkout of
  59fca1d, ``SIGNOFF PASS`` with ``frozen`` and ``record``, every own check
  passing, the ECO'd layout rebuilt exactly
* :doc:`route-6`: the block on the RTL of release 1.3, port buffers of
  global placement's repair taken to their pins, placed at density 0.45
  after 8 tracks of overflow at 0.50, and its ECO stage (eco-2), 100 delay
  cells
* :doc:`signoff-10`: the recording run of release 1.3 for the block
* :doc:`route-7`: the block on the RTL of release 1.4 after grt-7
  overflowed 12 edges: soft blockages over the corners east of the macro
  rows, a hard strip behind each row's last macro, inverters and repair
  buffers on port nets taken to their pins, and its ECO stage (eco-3), 102
  delay cells
* :doc:`signoff-11`: the recording run of release 1.4 for the block,
  ``SIGNOFF OPEN`` on ``late`` alone, own checks 13 of 14 (``compare-views``
  failing at SS on ``pcs_ready``)

The 64-channel derivative
-------------------------

The derivative's runs start from synthesis at ``CHANNELS=64`` with
``BRENTA_ERA_C64`` defined (``LEVEL=brenta_era_c64``), on the fixed outline
from place-c64-1 on. The columns are those of the table above.

.. table:: Runs of the derivative

   =============  ==========  ================  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======
   Run            Date        Commit            Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cell area   Utilization  SLVT
                                                                                WNS (ps)                   (um2)
   =============  ==========  ================  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======
   place-c64-1    2026-12-22  641fa79 (working  placement   +69.0     0         +0.4      0.100     n/a    18,551      48.2%        0.8%
                              copy)             (trial
                                                outline)
   grt-c64-1      2026-12-22  3470375 (working  global      +46.4     0         +10.0     19        n/a    n/a         n/a          n/a
                              copy)             route
   grt-c64-2      2026-12-22  3470375 with      global      +59.0     0         +10.0     11        n/a    n/a         n/a          n/a
                              density 0.45      route
   route-c64-1    2026-12-22  3470375 with      detailed    n/a       n/a       n/a       11        0      n/a         n/a          n/a
                              density 0.45      route
   route-c64-2    2026-12-22  2df2953           finish      +59.0     0         +10.0     11        0      19,480.6    47.8%        0.6%
                                                                                                           (placed)
   eco-c64-1      2026-12-22  2df2953           post-route  +73.4     0         +11.0     11        0      19,484.9    n/a          n/a
                                                ECO
   signoff-c64-1  2026-12-22  18af9d1           sign-off    +75.3     0         +11.0     n/a       0      19,488      49.7%        0.7%
                                                (SIGNOFF
                                                FAIL)
   route-c64-3    2026-12-23  89f64f5           finish      +68.4     0         +10.0     4         0      19,357.6    47.8%        0.5%
                                                                                                           (placed)
   eco-c64-2      2026-12-23  89f64f5           post-route  +90.9     0         +11.0     4         0      19,361.4    n/a          n/a
                                                ECO
   signoff-c64-2  2026-12-23  aff1683           sign-off    +91.4     0         +11.0     n/a       0      19,364.7    49.5%        0.7%
                                                (SIGNOFF
                                                OPEN)
   route-c64-4    2026-12-23  e40bc05           finish      +45.0     0         +10.0     8         0      19,326.6    49.4%        1.0%
   eco-c64-3      2026-12-23  e40bc05           post-route  +70.9     0         +10.0     8         0      19,334.5    49.4%        1.0%
                                                ECO
   signoff-c64-3  2026-12-23  5254a7e           sign-off    +74.2     0         +10.9     n/a       0      19,337.8    49.4%        1.0%
                                                (recording
                                                run, stale
                                                record
                                                row)
   route-c64-5    2026-12-24  d875db6           finish      +41.3     0         +10.0     1         0      19,350.6    49.5%        0.9%
   eco-c64-4      2026-12-24  d875db6           post-route  +75.8     0         +11.0     1         0      19,358.2    49.5%        0.9%
                                                ECO
   signoff-c64-4  2026-12-24  d875db6           sign-off    +74.9     0         +11.0     n/a       0      19,361.5    49.5%        0.9%
                                                (SIGNOFF
                                                PASS)
   grt-c64-3      2026-12-24  8786b68 (RTL      global      +45.4     0         +10.0     23        n/a    n/a         n/a          n/a
                              of 1.4, flow of   route
                              1.3)              (stop)
   route-c64-6    2026-12-24  e3a8762           finish      +19.4     0         +9.8      1         0      19,464.8    49.6%        0.9%
   eco-c64-5      2026-12-24  e3a8762           post-route  +52.5     0         +11.0     1         0      19,475.3    49.6%        0.9%
                                                ECO
   signoff-c64-5  2026-12-24  57e736c           sign-off    +53.1     0         +10.9     n/a       0      19,478.6    49.6%        0.9%
                                                (SIGNOFF
                                                PASS, own
                                                checks 13
                                                of 14)
   =============  ==========  ================  ==========  ========  ========  ========  ========  =====  ==========  ===========  ======

place-c64-1, grt-c64-1, grt-c64-2 and route-c64-1 were built from the
working copy at the time, with the settings named in the table, before these
were committed. Their RTL was the buffer-share RTL of abedc83 for grt-c64-2 and
route-c64-1 (their global routes match route-c64-2's exactly) and, for
place-c64-1 and grt-c64-1, the RTL of 641fa79, without that change. route-c64-1 ran
on eight threads. The route-c64-2 row gives the global route's timing; its
cell area is the ECO stage's count of the routed start (standard cells with
taps), and its utilization the placed one.

Records:

* :doc:`synth-c64-1`: cell counts at 64 channels and the scan chain count
* :doc:`place-c64-1`: the trial placement and the outline fixed from it
* :doc:`route-c64-1`: the global routes at densities 0.50 and 0.45, the
  overflow bound of twelve and the clean build route-c64-2
* :doc:`eco-c64-1`: the ECO stage on route-c64-2, 74 delay cells in one
  round, floors from the routed start
* :doc:`route-c64-3`: the four port buffers restored, and the build that
  followed
* :doc:`eco-c64-2`: the ECO stage on route-c64-3, 65 delay cells in one
  round
* :doc:`signoff-c64-2`: the sign-off of route-c64-3 and eco-c64-2
* :doc:`bench-c64-share-1`: the share that a lone channel needs at 64
  channels (9 rows against the reset value of 8)
* :doc:`signoff-c64-1`: the first whole sign-off of the derivative
* :doc:`bench-late-1`: a late source with single-beat packets, four rows
  after ``ing_afull`` at 48 channels (a miss) and two at 64
* :doc:`route-c64-4`: the derivative at a reset share of 9 with its port
  buffers kept at their pins, and its ECO stage (eco-c64-3), 135 delay
  cells in one round; both levels' timing views pass their comparison
* :doc:`signoff-9`: the release run of 1.2, the derivative ``SIGNOFF PASS``,
  the block FAIL on its listed late-source defect
* :doc:`signoff-c64-3`: the recording run of the derivative, every check
  passing but ``record`` on its stale pending row, own checks 14 of 14
* :doc:`mutants-c64-1`: the derivative's mutant check with the exact checks
  of the testbench (29 of 30 caught)
* :doc:`bench-defects-1`: four directed tests on the RTL of release 1.2,
  each failing where its defect stood, and passing on the mended RTL
* :doc:`route-c64-5`: the derivative on the RTL of release 1.3, port
  buffers of global placement's repair taken to their pins, and its ECO
  stage (eco-c64-4), 130 delay cells
* :doc:`signoff-c64-4`: the recording run of release 1.3 for the
  derivative, ``SIGNOFF PASS`` with own checks 14 of 14
* :doc:`bench-rate-1`: ``rate_raise`` failing on the RTL of release 1.3 at
  both levels and passing on the mended pacer
* :doc:`route-c64-6`: the derivative on the RTL of release 1.4 after grt-c64-3
  overflowed 23 edges, with the corner blockages and port inverters of
  route-7, and its ECO stage (eco-c64-5), 180 delay cells
* :doc:`signoff-c64-5`: the recording run of release 1.4 for the
  derivative, ``SIGNOFF PASS`` with own checks 13 of 14 (``compare-views``
  failing at SS on ``pcs_data[0]``)
* :doc:`views-trial-1`: both levels: what lies behind the view arcs of release
  1.4 that miss the block's own timing (port nets at 64 channels, the Liberty
  writer leaving out the full adders' arc from ``CON`` to ``SN`` for
  ``pcs_ready`` at 48), and a trial flow, not on main and not signed off,
  that moves each port cell to the free site nearest its pin

``signoff.csv`` is written by the sign-off command (``signoff run
--record``), from signoff-4 for 1.0 and from signoff-7 for 1.1, and its
``record`` check compares each later run's main figures with it (signoff-5
passed it against signoff-4's). The eco-1 row gives the ECO stage's own
timing of the kept round on sign-off's extraction; its cell area counts core
cells without taps, as the stage does.

place-3 repeats place-2 on newer pacer and queues RTL with no change to the
flow. Its worst setup path runs from ``pcs_ready`` into the packer's
``queue_eop`` registers, and the floorplan check passes. The equivalence job
was not run on it.
