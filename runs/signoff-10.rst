signoff-10
==========

The recording run of the block for release 1.3: ``make signoff
LEVEL=brenta_era NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at commit
d875db6 on 2026-12-24, from 02:55 to 04:03 UTC (68 minutes with the final
clock report and the project's own checks), after signoff-c64-4 and not
beside it. It judged route-6 and its ECO eco-2 as ``make eco`` had built them
at the same commit (final DEF 4f5f8e017f5f..., the ECO's start
94fb88ca0abe...), so no stage of the flow ran again. It reads ``SIGNOFF
OPEN``: 25 checks pass, and the four that are open fail only on the items of
the ``late`` run that ``signoff/pending`` lists. Every own check passed.
``make signoff`` therefore exits 2, since it passes only on ``SIGNOFF PASS``.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    6 of 6 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 413 s
   OPEN  coverage     1 of 2 items passed, 1300 s
   PASS  parasitics   3 of 3 items passed, 1417 s
   PASS  electrical   13 of 13 items passed, 1418 s
   PASS  slack        36 of 36 items passed, 1421 s
   PASS  corners      11 of 11 items passed, 1421 s
   OPEN  bench        15 of 16 items passed, 1452 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  macros       15 of 15 items passed, 1627 s
   OPEN  mutants      0 of 1 items passed, 1760 s
   PASS  ir           2 of 2 items passed, 2264 s
   PASS  rtl          7 of 7 items passed, 2618 s
   OPEN  gatesim      22 of 24 items passed, 2971 s
   PASS  exceptions   3 of 3 items passed, 3052 s
   PASS  constrained  19 of 19 items passed, 3052 s
   PASS  clocks       16 of 16 items passed, 3052 s
   PASS  sdc          21 of 21 items passed, 3054 s
   PASS  routing      6 of 6 items passed, 3339 s
   PASS  drc          3 of 3 items passed, 3777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN brenta_era (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 14 passed, 0 failed

What is open
------------

``late`` fails on the RTL and on both netlists from every start, as in
bench-late-1, and ``coverage`` and ``mutants`` give no figure because they
need every run to pass:

.. code-block:: text

   fail run/test=late: BENCH FAIL cycle 997: ing_afull[0] low with at least 10 rows held and at most -15 unreserved rows free, ...
   BENCH FAIL cycle 1084: DROP_BREACH counts 18 beats of a source that keeps the breach rule
   FIGURE late_rows_after_afull 4
   fail synth/test=late: fails from seed1, seed2, seed3, ones: ...
   fail final/test=late: fails from seed1, seed2, seed3, ones: ...

``malformed`` runs in a simulation of its own and passes on the RTL and both
netlists, as do the four directed tests of the mended defects (``short_latency``
reads a worst latency of 9 cycles after a short burst).

Figures
-------

.. table:: signoff-7 (release 1.1) and signoff-10 (release 1.3)

   ==================================  ================  ================
   figure                              signoff-7         signoff-10
   ==================================  ================  ================
   setup at SS, functional             +67.3 ps          +85.9 ps
   hold at FF, TT, SS                  +10.9, +13.0,     +11.0, +17.5,
                                       +11.8 ps          +26.6 ps
   scan shift setup at SS              +869.8 ps         +904.9 ps
                                       (signoff-4)
   ECO delay cells (frozen: added)     111               100
   payload throughput (workload)       418.0 Gb/s        418.0 Gb/s
   one channel alone (single)          409.8 Gb/s        409.8 Gb/s
                                       (signoff-4)
   ingress latency, XOFF latency       9, 4 cycles       9, 4 cycles
   power at TT (macros)                148.8 (123.6) mW  148.9 (123.5) mW
   static IR drop at TT, VDD and VSS   1.60%, 1.68%      1.58%, 1.62%
                                       (11.2, 11.7 mV)   (11.1, 11.4 mV)
   register clock slew, port skew      27.7, 22.4 ps     28.9, 19.8 ps
                                       (signoff-4)
   utilization, cell area              49.4%, 17,169     49.5%, 17,264
                                       um2               um2
   synthesized cells                   94,658            94,642
   wire length                         1,265,020 um      1,316,450 um
   router and DRC violations           0 and 0           0 and 0
   ==================================  ================  ================

The figures that rest on the macros' typical-only views (setup and hold
through them, power and IR drop) are estimates. The record row of the block
in ``runs/signoff.csv`` now holds these figures, from a run that is not
signed off, because the block's layout changed and its release 1.1 figures
no longer describe it.

Own checks
----------

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95) in build/flow/results/asap7/brenta_era/eco/6_final.gds
   power sources in signoff/brenta_era.toml match the final DEF
   PASS  port_buffers  1314 of 1320 buffers within 4 um of the nearest row to their pins, 6 listed misses beyond it
   SCAN SHIFT PASS: 64 chains, 22118 flops, 668 shift cycles, 20698 scan_out bits and the last 16 cycles of every stage compared
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring
   compare_timing_view: PASS 208 arcs of brenta_era_SS.lib within 3 ps of the block
   compare_timing_view: PASS 208 arcs of brenta_era_FF.lib within 3 ps of the block
   hold      5823 buffers, 432.7 um2, 5.3% of the cells and 2.5% of their area
   correlate: every compared figure within its aim

The largest view difference was -2.65 ps (early, ``ring_out_data[0]``) at
SS, within the 3 ps tolerance.
