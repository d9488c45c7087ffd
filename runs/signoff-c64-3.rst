signoff-c64-3
=============

The recording run of the derivative: ``make signoff LEVEL=brenta_era_c64
NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at commit 5254a7e on
2026-12-23, the sign-off command from 05:26 to 07:06 UTC (100 minutes) and
the final clock report and the project's own checks until 07:11. It judged
the layout of route-c64-4 and its ECO eco-c64-3, which ``make eco
LEVEL=brenta_era_c64`` had built at commit e40bc05 (final DEF
8671ec71276b..., the ECO's start 6122384cae3c...). Between e40bc05 and
5254a7e the bench, its run list in the design file, the pending list, the
``signoff`` target, the documents and the run records changed. Synthesis
ran again because it reads the design file, and its netlist was unchanged,
so no stage of the flow ran again and the final DEF kept its SHA-256.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  structure    6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  frozen       7 of 7 items passed, 473 s
   PASS  crossings    6 of 6 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 1371 s
   PASS  bench        16 of 16 items passed, 1630 s
   PASS  macros       15 of 15 items passed, 1737 s
   PASS  coverage     3 of 3 items passed, 1743 s
   PASS  electrical   13 of 13 items passed, 1964 s
   PASS  parasitics   3 of 3 items passed, 1969 s
   PASS  power        4 of 4 items passed, 1976 s
   PASS  slack        36 of 36 items passed, 1977 s
   PASS  corners      11 of 11 items passed, 1977 s
   PASS  ir           2 of 2 items passed, 2409 s
   PASS  rtl          7 of 7 items passed, 2814 s
   PASS  gatesim      24 of 24 items passed, 3439 s
   PASS  drc          3 of 3 items passed, 5030 s
   PASS  exceptions   3 of 3 items passed, 5419 s
   PASS  clocks       16 of 16 items passed, 5420 s
   PASS  constrained  19 of 19 items passed, 5420 s
   PASS  sdc          21 of 21 items passed, 5422 s
   PASS  routing      6 of 6 items passed, 5847 s
   PASS  mutants      2 of 2 items passed, 5988 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL brenta_era_c64 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check that judges the design passed. ``record`` failed on the pending
list alone: ``nothing fails under the pending row brenta_era_c64:record:
remove the row``. The row had kept the derivative's record open until a
run could write its figures, and a run with ``--record`` writes them
without comparing (``18 figures were written to runs/signoff.csv, not
compared``), so nothing failed under it. The row went with the recorded
figures in commit 3a5d825, and the next run, the release run signoff-9,
compares against them. ``make signoff`` then failed the level, as it must
on any verdict but ``PASS``: ``signoff: brenta_era_c64 reads FAIL, not
PASS``. The own checks passed 14 of 14.

Against signoff-c64-2, ``bench``, ``coverage``, ``mutants`` and ``gatesim``
now pass (reset share of 9 rows, the exact checks of mutants-c64-1), the
die-area goal of at most 65,110 um2 is judged and met (65,109.1 um2), and
``compare-views`` passes among the own checks (port buffers kept at their
pins, route-c64-4).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - signoff-c64-3
     - limit or goal
   * - setup at SS, func (``pcs_ready`` to ``u_packer.g_slot[4].word_q[60]``)
     - +74.2 ps
     - >= 0
   * - hold at FF, TT, SS (both modes)
     - +10.9, +15.3, +19.8 ps
     - >= 0, goal +10 ps
   * - scan shift setup at SS
     - +854.7 ps
     - >= 0
   * - payload, ingress latency, XOFF latency
     - 417.1 Gb/s, 9 cycles, 5 cycles
     - >= 394 Gb/s, <= 10, <= 9
   * - rows after ``ing_afull`` rises (``late``)
     - 2
     - allowance 2
   * - lines and branches covered
     - 98.3%, 97.66%
     - >= 90%
   * - mutants caught, control mutants
     - 29 of 30 (96.7%), 16 of 20 (80%)
     - >= 85%, >= 70%
   * - power at TT on ``workload`` (estimate)
     - 150.4 mW, 123.8 mW of it in the macros
     - none
   * - static IR drop at TT (estimate)
     - VDD 1.73% (12.1 mV), VSS 1.76% (12.3 mV)
     - <= 3%
   * - register clock slew at TT, port register skew at SS
     - 23.9 ps, 27.2 ps
     - <= 60 ps, <= 58.8 ps
   * - die area
     - 65,109.1 um2
     - <= 65,110 um2
   * - synthesized cells, timed endpoints
     - 105,220, 102,866
     - <= 150,000
   * - wire length, router violations, DRC markers judged
     - 1,455,952 um, 0, 0 (deck on 139 of 693 windows)
     - 0

The machine's memory use, sampled every 30 s, peaked at 37 GB of 47 while
the function checks ran side by side. The command's own process held
21.6 GB through the layout checks. Two levels side by side would not fit,
so ``make signoff`` now signs them one after the other.

Not checked by this run: antenna rules (the kit has none), hardened blocks
(none), project faults (none listed) and views named under ``rebuilt``
(none listed). The DRC deck ran on 139 of the die's 693 windows, and 78,099
markers in 13 rules that stock blocks break too were not judged. Power and
IR drop are estimates, because the macros have typical views and assumed
power.
