signoff-c64-5
=============

The recording run of the derivative for release 1.4: ``make signoff
LEVEL=brenta_era_c64 NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at commit
57e736c on 2026-12-24, from 06:16 to 07:39 UTC (83 minutes with the final
clock report and the project's own checks). It judged route-c64-6 and its ECO
eco-c64-5 as ``make eco LEVEL=brenta_era_c64`` had built them at commit
e3a8762, whose flow, constraints and RTL 57e736c keeps (final DEF
e30681e74d08..., the ECO's start 0cc77f46e488...), so no stage of the flow
ran again. It reads ``SIGNOFF PASS``. One own check failed.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  frozen       7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  crossings    6 of 6 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 1233 s
   PASS  electrical   13 of 13 items passed, 1235 s
   PASS  slack        36 of 36 items passed, 1239 s
   PASS  corners      11 of 11 items passed, 1242 s
   PASS  coverage     3 of 3 items passed, 1350 s
   PASS  macros       15 of 15 items passed, 1532 s
   PASS  power        4 of 4 items passed, 1715 s
   PASS  bench        16 of 16 items passed, 1873 s
   PASS  ir           2 of 2 items passed, 2275 s
   PASS  rtl          7 of 7 items passed, 2682 s
   PASS  gatesim      24 of 24 items passed, 3570 s
   PASS  constrained  19 of 19 items passed, 3784 s
   PASS  exceptions   3 of 3 items passed, 3784 s
   PASS  clocks       16 of 16 items passed, 3784 s
   PASS  sdc          21 of 21 items passed, 3785 s
   PASS  routing      6 of 6 items passed, 4141 s
   PASS  drc          3 of 3 items passed, 4413 s
   PASS  mutants      2 of 2 items passed, 4725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS brenta_era_c64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 13 passed, 1 failed

``record`` is not applicable in a recording run: it wrote the run's 18
figures to ``runs/signoff.csv`` in place of release 1.3's.

Figures
-------

.. table:: signoff-c64-4 (release 1.3) and signoff-c64-5 (release 1.4)

   ==================================  ================  ================
   figure                              signoff-c64-4     signoff-c64-5
   ==================================  ================  ================
   setup at SS, functional             +74.9 ps          +53.1 ps
   hold at FF, TT, SS                  +11.0, +12.3,     +10.9, +13.2,
                                       +12.7 ps          +17.4 ps
   scan shift setup at SS              +811.1 ps         +785.1 ps
   ECO delay cells (frozen: added)     130               180
   payload throughput (workload)       417.1 Gb/s        417.1 Gb/s
   ingress latency, XOFF latency       9, 5 cycles       9, 5 cycles
   rows after ``ing_afull`` (late)     2                 2
   power at TT (macros)                150.5 (123.9) mW  150.7 (123.8) mW
   static IR drop at TT, VDD and VSS   1.76%, 1.76%      1.79%, 1.79%
                                       (12.3, 12.3 mV)   (12.6, 12.6 mV)
   register clock slew, port skew      23.5, 27.4 ps     24.0, 31.6 ps
   utilization, cell area              49.5%, 19,361     49.6%, 19,479
                                       um2               um2
   synthesized cells                   105,423           105,307
   wire length                         1,492,446 um      1,454,343 um
   router and DRC violations           0 and 0           0 and 0
   line and branch coverage            98.5%, 97.97%     98.75%, 98.27%
   mutants, control mutants            96.7%, 75%        96.7%, 75%
   hold buffers (all, ECO)             7,064, 130        8,801, 180
   ==================================  ================  ================

The figures that rest on the macros' typical-only views (setup and hold
through them, power and IR drop) are estimates. Setup at SS fell by 21.8 ps
with the new placement (route-c64-6) and stays above the ECO's bound.

Mutants
-------

The survivors are release 1.3's at the pacer's new line numbers. The one
surviving mutant is the block's own (``u_buffer.rst`` stuck at 0 in
``rst || core_busy`` of ``afull_d1_q``, ``era_queues`` line 657), and the
five surviving control mutants are ``era_pacer`` lines 292, 389, 597 and 600
and ``era_queues`` line 346. None has a test yet. ``rate_raise`` caught no
further mutant of the draw.

Own checks
----------

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95) in build/brenta_era_c64/flow/results/asap7/brenta_era_c64/eco/6_final.gds
   power sources in signoff/brenta_era_c64.toml match the final DEF
   PASS  corners       hard strip behind each row's last macro, soft blockage over the rest of each east corner
   PASS  port_buffers  1530 of 1538 buffers within 4 um of the nearest row to their pins, 8 listed misses beyond it
   SCAN SHIFT PASS: 70 chains, 24439 flops, 671 shift cycles, 22601 scan_out bits and the last 16 cycles of every stage compared
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known, 12 words on pcs, 2 on the ring
   compare_timing_view: FAIL 6 arcs of brenta_era_c64_SS.lib differ by more than 3 ps from the block
   compare_timing_view: PASS 228 arcs of brenta_era_c64_FF.lib within 3 ps of the block
   hold      8801 buffers, 670.0 um2, 7.0% of the cells and 3.4% of their area
   correlate: every compared figure within its aim
   FAIL compare-views
   own checks: 13 passed, 1 failed

The equivalence proof of the final netlist against the RTL ended
``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0.

The six arcs over the tolerance are four of ``pcs_data[0]`` and two of
``scan_out[1]``, all at SS:

.. code-block:: text

   late           pcs_data[0]          rise     596.76    599.79   -3.03
   early          pcs_data[0]          rise     572.13    575.63   -3.50
   late*1.05      pcs_data[0]          rise     626.60    629.78   -3.18
   early*0.95     pcs_data[0]          rise     543.52    546.85   -3.32
   early          scan_out[1]          rise     900.40    903.56   -3.16
   early*0.95     scan_out[1]          rise     855.38    858.38   -3.00

Its port cell, ``output1191``, is an ``HB1xp67`` at (318.600, 181.170) um,
3.3 um from the pin at the core's east edge, within the floorplan check's
4 um, while the sites between it and the edge hold only fill. The weak cell
drives the 3.9 um of port net, which the clock-to-output arcs leave out, and
that is worth more than the 2.4 ps that the tolerance of 3 ps allows for.
The port cell of ``scan_out[1]`` is an ``HB1xp67`` too, 3.1 um beyond the
nearest row, and its two early arcs err on the safe side for hold.
The pin lies in the north-east corner, which global placement now leaves
empty (D10). Placing each port cell on the free site next
to its pin after the last repair, or holding the port cells' size, would
close it; neither is in the flow (the first closed these arcs in a trial,
views-trial-1). The views are therefore not fit for
hand-off at ``pcs_data[0]`` and ``scan_out[1]`` by the project's own bar, although sign-off
passes. This stays open.
