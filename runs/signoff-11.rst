signoff-11
==========

The recording run of the block for release 1.4: ``make signoff
LEVEL=brenta_era NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at commit
57e736c on 2026-12-24, from 07:37 to 08:36 UTC (59 minutes with the final
clock report and the project's own checks), after signoff-c64-5's sign-off
command and beside its last own checks. It judged route-7 and its ECO eco-3
as ``make eco`` had built them at commit e3a8762, whose flow, constraints and
RTL 57e736c keeps (final DEF d0a4a8ccf657..., the ECO's start
939c4f60149a...), so no stage of the flow ran again. It reads ``SIGNOFF
OPEN``: 25 checks pass, and the four that are open fail only on the items of
the ``late`` run that ``signoff/pending`` lists. One own check failed.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 852 s
   PASS  crossings    6 of 6 items passed, 871 s
   OPEN  coverage     1 of 2 items passed, 1062 s
   PASS  parasitics   3 of 3 items passed, 1214 s
   PASS  electrical   13 of 13 items passed, 1215 s
   PASS  slack        36 of 36 items passed, 1217 s
   PASS  corners      11 of 11 items passed, 1217 s
   OPEN  bench        15 of 16 items passed, 1230 s
   PASS  macros       15 of 15 items passed, 1304 s
   PASS  rtl          7 of 7 items passed, 1960 s
   OPEN  mutants      0 of 1 items passed, 1992 s
   PASS  power        4 of 4 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  routing      6 of 6 items passed, 2613 s
   OPEN  gatesim      22 of 24 items passed, 2621 s
   PASS  exceptions   3 of 3 items passed, 3248 s
   PASS  constrained  19 of 19 items passed, 3248 s
   PASS  clocks       16 of 16 items passed, 3248 s
   PASS  sdc          21 of 21 items passed, 3249 s
   PASS  drc          3 of 3 items passed, 3330 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN brenta_era (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 13 passed, 1 failed

``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on ``late`` alone
(``BENCH FAIL cycle 997: ing_afull[0] low with at least 10 rows held``, on
the RTL and both netlists). The other 15 runs pass, ``rate_raise`` among
them. ``record`` wrote the run's figures to ``runs/signoff.csv``.

Figures
-------

.. table:: signoff-10 (release 1.3) and signoff-11 (release 1.4)

   ==================================  ================  ================
   figure                              signoff-10        signoff-11
   ==================================  ================  ================
   setup at SS, functional             +85.9 ps          +58.9 ps
   hold at FF, TT, SS                  +11.0, +17.5,     +11.0, +14.2,
                                       +26.6 ps          +19.6 ps
   scan shift setup at SS              +904.9 ps         +875.1 ps
   ECO delay cells (frozen: added)     100               102
   payload throughput (workload)       418.0 Gb/s        418.0 Gb/s
   ingress latency, XOFF latency       9, 4 cycles       9, 4 cycles
   power at TT (macros)                148.9 (123.5) mW  149.2 (123.5) mW
   static IR drop at TT, VDD and VSS   1.58%, 1.62%      1.67%, 1.59%
                                       (11.1, 11.4 mV)   (11.7, 11.1 mV)
   register clock slew, port skew      28.9, 19.8 ps     23.2, 30.0 ps
   utilization, cell area              49.5%, 17,264     49.5%, 17,265
                                       um2               um2
   synthesized cells                   94,642            94,291
   wire length                         1,316,450 um      1,290,008 um
   router and DRC violations           0 and 0           0 and 0
   hold buffers (all, ECO)             5,823, 100        6,426, 102
   ==================================  ================  ================

The figures that rest on the macros' typical-only views (setup and hold
through them, power and IR drop) are estimates. Setup at SS fell by 27 ps
with the new placement (route-7). The port skew is the functional figure at
SS (30.0 ps); the headline figure of the report, 35.6 ps, is shift mode's.

Own checks
----------

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95) in build/flow/results/asap7/brenta_era/eco/6_final.gds
   power sources in signoff/brenta_era.toml match the final DEF
   PASS  corners       hard strip behind each row's last macro, soft blockage over the rest of each east corner
   PASS  port_buffers  1502 of 1510 buffers within 4 um of the nearest row to their pins, 8 listed misses beyond it
   SCAN SHIFT PASS: 64 chains, 22119 flops, 668 shift cycles, 20697 scan_out bits and the last 16 cycles of every stage compared
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring
   compare_timing_view: FAIL 1 arcs of brenta_era_SS.lib differ by more than 3 ps from the block
   compare_timing_view: PASS 208 arcs of brenta_era_FF.lib within 3 ps of the block
   hold      6426 buffers, 473.9 um2, 5.8% of the cells and 2.7% of their area
   correlate: every compared figure within its aim
   FAIL compare-views
   own checks: 13 passed, 1 failed

The one arc over the tolerance is the setup of ``pcs_ready`` falling at SS
(Liberty 148.25 ps, block 151.90 ps, -3.65 ps), so the view is optimistic
for the top by 0.65 ps beyond the tolerance. The port net is not the cause:
the block's worst path from ``pcs_ready`` runs through a full adder's arc
from ``CON`` to ``SN``, which the router's Liberty writer leaves out, and
the view gives the next endpoint's margin (views-trial-1). The equivalence proof of the final netlist against the
RTL ended ``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0. This stays
open, with the derivative's misses (signoff-c64-5).
