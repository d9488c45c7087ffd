signoff-5
=========

The release run of 1.0: ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 5
--release"`` from a clean checkout of commit 9ae28b7 with an empty
``build/``, on 2026-12-22 from 01:28 to 03:51 UTC (142.6 minutes: synthesis
to the GDS, the sign-off command with its release bars in 7,577 s, the
final clock report and the project's own checks). Commit 9ae28b7 holds the
RTL of commit 2282f8a (RTL d58fe6f4fc94) and the flow of route-5; it differs
from route-5's commit 458e57a only in documents, run records,
``runs/signoff.csv`` and a comment in ``flow/views.mk``.

The flow rebuilt route-5 exactly. The final DEF has the SHA-256 of route-5's
(e5fa04ea6462...), and ``make finish`` rewrote ``doc/layout.png`` byte for
byte. The sign-off command's report lists every input it read with its
SHA-256; the GDS is 5a44947d2f46....

Verdict
-------

The command's summary lines, in the order it wrote them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  crossings    6 of 6 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 1582 s
   PASS  equiv        6 of 6 items passed, 1912 s
   PASS  coverage     3 of 3 items passed, 2474 s
   PASS  bench        16 of 16 items passed, 2682 s
   PASS  electrical   13 of 13 items passed, 3138 s
   PASS  parasitics   3 of 3 items passed, 3147 s
   PASS  corners      11 of 11 items passed, 3155 s
   PASS  slack        36 of 36 items passed, 3156 s
   PASS  power        4 of 4 items passed, 3578 s
   PASS  rtl          7 of 7 items passed, 3640 s
   PASS  macros       15 of 15 items passed, 4127 s
   PASS  gatesim      24 of 24 items passed, 4316 s
   PASS  ir           2 of 2 items passed, 5089 s
   PASS  routing      6 of 6 items passed, 5432 s
   PASS  drc          3 of 3 items passed, 6438 s
   PASS  mutants      2 of 2 items passed, 6969 s
   PASS  sdc          21 of 21 items passed, 7577 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brenta_era: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release and lists no check as not run. The
``record`` check held the run's figures against ``runs/signoff.csv``
(signoff-4) and every one was within its bound; the figures are the same as
signoff-4's:

.. code-block:: text

   bench_payload_gbps=418 bench_cycles=5761 bench_ingress_latency_cycles=9
   bench_xoff_latency_cycles=4 synth_cells=94658 die_area_um2=60741
   core_area_um2=59671 cell_area_um2=17163 wire_length_um=1.265e+06
   power_mw=148.75 period_ns=1.176 setup_slack_ns=0.067345
   hold_slack_ns=0.001927 timed_endpoints=93300 exceptions=10
   excepted_endpoints=474 max_delays_ns=1.176

Setup, hold, the IR drop and the power are estimates, as in signoff-4: paths
that touch the macros and the macros' power rest on their typical-only views
and the assumed macro power (the specification's section on macro views and
estimates). The worst paths are signoff-4's: setup +67.3 ps at SS inside the
pacer, hold +1.9 ps at FF from ``scan_in[27]``.

Own checks
----------

``make signoff`` ran the final clock report and the project's own checks of
the final layout after the command, all in the one invocation:

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95) in build/flow/results/asap7/brenta_era/base/6_final.gds
   power sources in signoff/brenta_era.toml match the final DEF
   floorplan check: all passed
   SCAN SHIFT PASS: 64 chains, 22112 flops, 667 shift cycles, 20640 scan_out bits and the last 16 cycles of every stage compared
   the scan shift check rejects a short chain, an open chain, swapped flops, an unreadable chain list and a missing one
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring, ...
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring, ...
   [eqcheck] Verdict: EQUIVALENT (exit 0) ...
   check_views: PASS 11 views in build/views
   the view check rejects every case in build/views/test
   compare_timing_view: PASS 208 arcs of brenta_era_SS.lib within 3 ps of the block
   compare_timing_view: PASS 208 arcs of brenta_era_FF.lib within 3 ps of the block
   the timing view comparison rejects build/views/test_compare/corners_swapped/brenta_era_SS.lib
   hold      5928 buffers, 445.5 um2, 5.5% of the cells and 2.6% of their area
   correlate: every compared figure within its aim
   own checks: 14 passed, 0 failed

The two four-state lines are the RTL's and the final netlist's; the
equivalence line is ``make eqcheck-final`` on the final netlist. ``make
correlate`` gave the same table as after signoff-4: mean ``core_clk``
latency 306.9, 225.0 and 179.1 ps at SS, TT and FF in the flow and in
sign-off, skew 45.2 against 45.3 ps, setup WNS 67.3 against 67.3 ps and hold
WNS 1.4 against 1.9 ps.

What was not run
----------------

Nothing that ``make signoff`` runs was left out. The notes of the command
that bear on what was judged are those of signoff-4: the DRC deck ran on 128
of the die's 640 windows, and 76,432 markers in 14 rules that stock blocks
break too were not judged; ASAP7 has no LVS deck, so LVS traced metal and
vias to the cells' pins; the macros are black boxes in DRC and LVS; the
``rtl`` check rests 766 of 68,522 compare points on 20,000 random cycles;
equivalence is compared with ``scan_en`` at 0 and leaves the scan outputs
out (``make scan-shift`` covers shift); power leaves out glitch power; one
set of RC rules serves every corner. The mutation check lists three
surviving mutants and four surviving control mutants, the same as
signoff-4.
