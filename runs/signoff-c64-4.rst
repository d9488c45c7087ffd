signoff-c64-4
=============

The recording run of the derivative for release 1.3: ``make signoff
LEVEL=brenta_era_c64 NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at commit
d875db6 on 2026-12-24, from 01:34 to 02:54 UTC (80 minutes with the final
clock report and the project's own checks). It judged route-c64-5 and its ECO
eco-c64-4 as ``make eco LEVEL=brenta_era_c64`` had built them at the same
commit (final DEF 9c31f904bf23..., the ECO's start 763174f883aa...), so no
stage of the flow ran again. It reads ``SIGNOFF PASS``, and every own check
passed.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  crossings    6 of 6 items passed, 168 s
   PASS  frozen       7 of 7 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  parasitics   3 of 3 items passed, 1100 s
   PASS  electrical   13 of 13 items passed, 1100 s
   PASS  slack        36 of 36 items passed, 1102 s
   PASS  corners      11 of 11 items passed, 1102 s
   PASS  macros       15 of 15 items passed, 1560 s
   PASS  bench        16 of 16 items passed, 1709 s
   PASS  rtl          7 of 7 items passed, 1963 s
   PASS  power        4 of 4 items passed, 1979 s
   PASS  coverage     3 of 3 items passed, 1984 s
   PASS  ir           2 of 2 items passed, 2815 s
   PASS  gatesim      24 of 24 items passed, 2901 s
   PASS  exceptions   3 of 3 items passed, 3725 s
   PASS  constrained  19 of 19 items passed, 3726 s
   PASS  clocks       16 of 16 items passed, 3726 s
   PASS  sdc          21 of 21 items passed, 3727 s
   PASS  routing      6 of 6 items passed, 4003 s
   PASS  drc          3 of 3 items passed, 4222 s
   PASS  mutants      2 of 2 items passed, 4553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS brenta_era_c64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 14 passed, 0 failed

``record`` is not applicable in a recording run: it wrote the run's 18
figures to ``runs/signoff.csv`` in place of release 1.2's.

Figures
-------

.. table:: signoff-c64-3 (release 1.2) and signoff-c64-4 (release 1.3)

   ==================================  ================  ================
   figure                              signoff-c64-3     signoff-c64-4
   ==================================  ================  ================
   setup at SS, functional             +74.2 ps          +74.9 ps
   hold at FF, TT, SS                  +10.9, +15.3,     +11.0, +12.3,
                                       +19.8 ps          +12.7 ps
   scan shift setup at SS              +854.7 ps         +811.1 ps
   ECO delay cells (frozen: added)     135               130
   payload throughput (workload)       417.1 Gb/s        417.1 Gb/s
   ingress latency, XOFF latency       9, 5 cycles       9, 5 cycles
   rows after ``ing_afull`` (late)     2                 2
   power at TT (macros)                150.4 (123.8) mW  150.5 (123.9) mW
   static IR drop at TT, VDD and VSS   1.73%, 1.76%      1.76%, 1.76%
                                       (12.1, 12.3 mV)   (12.3, 12.3 mV)
   register clock slew, port skew      23.9, 27.2 ps     23.5, 27.4 ps
   utilization, cell area              49.4%, 19,338     49.5%, 19,361
                                       um2               um2
   synthesized cells                   105,220           105,423
   wire length                         1,455,952 um      1,492,446 um
   router and DRC violations           0 and 0           0 and 0
   line and branch coverage            98.3%, 97.66%     98.5%, 97.97%
   mutants, control mutants            96.7%, 80%        96.7%, 75%
   ==================================  ================  ================

The figures that rest on the macros' typical-only views (setup and hold
through them, power and IR drop) are estimates.

Mutants
-------

The one surviving mutant is the block's own (``u_buffer.rst`` stuck at 0 in
``rst || core_busy`` of ``afull_d1_q``, ``era_queues`` line 657). Five
control mutants survive, 15 of 20 caught, above the bar of 70%. Four are
release 1.2's survivors in ``era_pacer`` at their new lines (290, 387, 595,
598). The fifth is new to the draw: ``cq_row_q == 8'(r)`` inverted in
``cq_valid_q && cq_row_q == 8'(r)`` of ``row_eop0_q`` (``era_queues`` line
346). None has a test yet.

Own checks
----------

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95) in build/brenta_era_c64/flow/results/asap7/brenta_era_c64/eco/6_final.gds
   power sources in signoff/brenta_era_c64.toml match the final DEF
   PASS  port_buffers  1361 of 1378 buffers within 4 um of the nearest row to their pins, 17 listed misses beyond it
   SCAN SHIFT PASS: 70 chains, 24438 flops, 671 shift cycles, 22602 scan_out bits and the last 16 cycles of every stage compared
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring
   compare_timing_view: PASS 228 arcs of brenta_era_c64_SS.lib within 3 ps of the block
   compare_timing_view: PASS 228 arcs of brenta_era_c64_FF.lib within 3 ps of the block
   hold      7064 buffers, 523.0 um2, 5.7% of the cells and 2.7% of their area
   correlate: every compared figure within its aim

The equivalence proof of the final netlist against the RTL ended
``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0. The worst view
differences were -2.24 ps (early, ``scan_out[1]``) at SS and -1.04 ps at FF.
The comparison samples 23 inputs and 17 outputs, and none of the eleven
ports whose port net holds a hold or repair buffer (route-c64-5) is among
them, so their arcs were not compared.
