signoff-c64-2
=============

The sign-off of the derivative's second layout: ``make signoff
LEVEL=brenta_era_c64 SIGNOFF_ARGS="-j 4"`` at commit aff1683
(``NUM_CORES=4``) on 2026-12-23 from 00:24 to 01:46 UTC (82 minutes: the
sign-off command, the final clock report and the project's own checks), in
both modes, on eco-c64-2's layout, which ``make eco LEVEL=brenta_era_c64``
had built at commit 89f64f5 (final DEF 4ecdf189d9a0..., route-c64-3's
aeeed05ad54f... as the ECO's start). Commit aff1683 only removed the port
buffer row from the pending list. Records were written and not committed
when it ran; no file that the flow, the sign-off configuration or an own
check reads differed from the commit.

Verdict
-------

The command's summary lines, in the order it wrote them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    6 of 6 items passed, 96 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  crossings    6 of 6 items passed, 258 s
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 637 s
   OPEN  bench        15 of 16 items passed, 1215 s
   OPEN  coverage     1 of 2 items passed, 1606 s
   PASS  parasitics   3 of 3 items passed, 1855 s
   PASS  electrical   13 of 13 items passed, 1855 s
   PASS  power        4 of 4 items passed, 1861 s
   PASS  slack        36 of 36 items passed, 1862 s
   PASS  corners      11 of 11 items passed, 1862 s
   PASS  ir           2 of 2 items passed, 2207 s
   OPEN  mutants      0 of 1 items passed, 2292 s
   PASS  macros       15 of 15 items passed, 2312 s
   PASS  rtl          7 of 7 items passed, 2470 s
   OPEN  gatesim      22 of 24 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 3875 s
   PASS  exceptions   3 of 3 items passed, 4295 s
   PASS  constrained  19 of 19 items passed, 4296 s
   PASS  clocks       16 of 16 items passed, 4296 s
   PASS  sdc          21 of 21 items passed, 4298 s
   PASS  routing      6 of 6 items passed, 4604 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN brenta_era_c64 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

The verdict is ``SIGNOFF OPEN``: 25 checks pass and five are open under the
pending list, so the derivative is not signed off. Against signoff-c64-1,
``electrical`` now passes (the four port buffers are restored, route-c64-3)
and ``record`` is open under its pending row rather than failing.

The project's own checks ran in the same invocation: 13 passed and one
failed. ``compare-views`` fails: of the sampled clock-to-output arcs, those
of ``ing_ready`` differ from the block's own timing by up to 14.5 ps at SS
and 7.1 ps at FF, and those of ``pcs_valid`` by up to 8.8 ps at SS, against
a tolerance of 3 ps (16 arcs at each corner). The port buffer of
``ing_ready`` (``output1142``) stands at (19.7, 81.3) um, about 31 um from
its pin at (0, 69.7) um, where route-c64-2 had it at (1.7, 69.9) um: the
resize hook moves every port buffer to its pin, and a later repair moved
this one back toward its driver, so the wire from buffer to pin lies
outside the arcs that the timing view writes. The block at 48 channels
passes the same check. This is open: the views of the derivative are not
fit for hand-off until its port buffers stand at their pins again after
the last repair.

Open checks
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - class
     - cause
   * - ``bench``
     - function
     - ``isolation``'s lone channel reaches 387.1 Gb/s against 394 at the
       reset share of 8 rows; 409.8 Gb/s from a share of 9
       (bench-c64-share-1). The other 15 items pass.
   * - ``coverage``, ``mutants``
     - function
     - every run must pass first, and ``isolation`` fails; no figure.
   * - ``gatesim``
     - function
     - 22 of 24 pass; ``isolation`` fails on the synthesized and the final
       netlist on the same check as the RTL.
   * - ``record``
     - configuration
     - no row for the derivative in ``runs/signoff.csv`` until a run of it
       reads ``SIGNOFF PASS``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - limit
   * - setup at SS, func (``pcs_ready`` to ``u_packer.g_slot[3].word_q``)
     - +91.4 ps
     - >= 0
   * - hold, func and shift, FF / TT / SS
     - +11.0 / +16.9 / +25.1 ps
     - >= 0; goal +10 ps
   * - scan shift setup at SS
     - +964.8 ps
     - >= 0
   * - clock port skew at SS, core_clk; clock slew at TT
     - 28.5 ps; 28.3 ps
     - <= 58.8 ps; <= 60 ps
   * - power at TT, ``workload``
     - 150.3 mW
     - reported
   * - IR drop at TT, VDD / VSS (340 source points a rail)
     - 1.69% / 1.72%
     - <= 3%
   * - synthesized cells, buffers and ties aside
     - 104,917
     - <= 150,000
   * - routing: opens, shorts, rule violations
     - 0, 0, 0 of 127,190 nets
     - 0
   * - DRC deck
     - passed on 139 of 693 windows
     - 0
   * - bench: payload, ingress latency, XOFF latency
     - 417.3 Gb/s, 9 cycles, 5 cycles
     - >= 394, <= 10, <= 9
   * - die, core, cell area, utilization, wire length
     - 65,109.1 um2, 64,001.6 um2, 19,364.7 um2, 49.5%, 1,482,351 um
     - die area not locked yet
   * - ECO cells: added, removed, resized, moved (``frozen``)
     - 65, 0, 0, 0
     - as listed

What was not run: ``rebuilt``, ``levels`` and ``faults`` list nothing for
this level, and the kit has no antenna rules. The DRC deck ran on the
sample of windows that the command draws; the others were not read.
