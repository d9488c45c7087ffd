signoff-c64-1
=============

The first whole sign-off of the derivative ``brenta_era_c64``: ``make
signoff LEVEL=brenta_era_c64 SIGNOFF_ARGS="-j 4"`` at commit 18af9d1
(``NUM_CORES=4``) on 2026-12-22 from 22:25 to 23:51 UTC (86 minutes: the
sign-off command, the final clock report and the project's own checks), in
both modes, on eco-c64-1's layout as ``make eco LEVEL=brenta_era_c64`` had
built it from an empty ``build/`` at commit 10169ad (final DEF
6fecb33e4469..., route-c64-2's 7464875225b3... as the ECO's start). The
commits between 10169ad and 18af9d1 changed CI, the placement report and
records, none of them an input of the layout. Documents were edited and not
committed when it ran; no file that the flow, the sign-off configuration or
an own check reads differed from the commit.

An earlier start of the same command at ``-j 8``, beside a CI trial, was
stopped by the machine's memory limit after its ``equiv`` check (the
command's own process held 12 GB); its checks up to then passed as they did
here. It gave no verdict and is not counted.

Verdict
-------

The command's summary lines, in the order it wrote them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  frozen       7 of 7 items passed, 399 s
   PASS  crossings    6 of 6 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 1254 s
   PASS  parasitics   3 of 3 items passed, 1360 s
   OPEN  electrical   12 of 13 items passed, 1361 s
   PASS  slack        36 of 36 items passed, 1368 s
   PASS  corners      11 of 11 items passed, 1368 s
   OPEN  coverage     1 of 2 items passed, 1486 s
   OPEN  bench        15 of 16 items passed, 1494 s
   PASS  macros       15 of 15 items passed, 1987 s
   PASS  power        4 of 4 items passed, 2517 s
   PASS  ir           2 of 2 items passed, 2829 s
   PASS  rtl          7 of 7 items passed, 2927 s
   OPEN  mutants      0 of 1 items passed, 3127 s
   OPEN  gatesim      22 of 24 items passed, 3381 s
   PASS  exceptions   3 of 3 items passed, 4396 s
   PASS  constrained  19 of 19 items passed, 4397 s
   PASS  clocks       16 of 16 items passed, 4397 s
   PASS  sdc          21 of 21 items passed, 4398 s
   PASS  routing      6 of 6 items passed, 4856 s
   PASS  drc          3 of 3 items passed, 4885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_payload_gbps=417.3 bench_cycles=5846 bench_ingress_latency_cycles=9 bench_xoff_latency_cycles=5 synth_cells=1.053e+05 die_area_um2=65109 core_area_um2=64002 cell_area_um2=19488 wire_length_um=1.4765e+06 power_mw=151.06 period_ns=1.176 setup_slack_ns=0.075321 hold_slack_ns=0.011003 timed_endpoints=1.0287e+05 exceptions=10 excepted_endpoints=486 max_delays_ns=1.176
   SIGNOFF FAIL brenta_era_c64 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, electrical; not applicable: antenna, rebuilt, levels, faults

The verdict is ``SIGNOFF FAIL``: 24 checks pass, ``record`` fails, five
checks are open under the pending list and four do not apply. The project's
own checks ran in the same invocation on the same layout: 14 passed, none
failed (the GDS layer check, the power source list against the final DEF,
the floorplan and scan check of the final DEF, the scan shift run of the 70
chains and its failing cases, the four-state runs of the RTL and of the
final netlist, equivalence of the final netlist, the views and their failing
cases, the timing views against the block's own timing (208 arcs within 3
ps at SS and FF) and its failing case, the hold cell count, and the
correlation of the flow's timing with sign-off's).

Failing and open checks by class
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - class
     - cause
   * - ``bench``
     - function
     - ``isolation`` fails its first check: one channel alone with 128-byte
       packets reaches 387.1 Gb/s against 394. At the reset share of 8
       rows (``512/CHANNELS``) its ``ing_afull`` rises at 6 rows held and
       the source waits for it to fall. From a share of 9 rows the channel
       keeps 409.8 Gb/s and the run passes (bench-c64-share-1). The other 15
       items pass, and the run's other checks pass.
   * - ``coverage``
     - function
     - every run must pass before coverage is counted, and ``isolation``
       fails; no figure. Without the single-channel check the runs reach
       98.1% of lines and 97.2% of branches (doc/verification.rst).
   * - ``mutants``
     - function
     - every run must pass before mutants are drawn, and ``isolation``
       fails; no figure. Without the single-channel check 25 of 30 mutants
       are caught (83%, bar 85%); three of the five survivors are new at 64
       channels and have no better test yet.
   * - ``gatesim``
     - function
     - the synthesized and final netlists run the bench's runs from four
       start states each; 22 of 24 pass, and ``isolation`` fails on both on
       the same single-channel check as the RTL, with the same figure.
   * - ``electrical``
     - layout
     - ``port_buffers``: ``ing_data[306]``, ``[311]``, ``[315]`` and
       ``[317]`` reach logic with no port buffer. Global placement buffers
       every port, and its timing-driven repair pass (at iteration 170,
       kept) removed the buffers of these four inputs: in
       ``3_3_place_gp.odb`` each port net already drives an AO32 gate and
       a flop of ``u_ingress.skid_beat`` directly. Slew and capacitance
       pass at every corner in both modes.
   * - ``record``
     - configuration
     - ``runs/signoff.csv`` has no row for the derivative. Its figures are
       to be recorded from its first run that reads ``SIGNOFF PASS``; until
       then the check is a pending row.

The check was left failing in this run, so that its message stands in the
record; the pending list now names it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - limit
   * - setup at SS, func (``pcs_ready`` to ``u_packer.queue_eop``)
     - +75.3 ps
     - >= 0
   * - hold, func and shift, FF / TT / SS
     - +11.0 / +17.0 / +25.7 ps
     - >= 0; goal +10 ps
   * - scan shift setup at SS
     - +896.1 ps
     - >= 0
   * - clock port skew at SS, core_clk
     - 25.3 ps
     - <= 58.8 ps
   * - clock slew at TT
     - 22.4 ps
     - <= 60 ps
   * - power at TT, ``workload``
     - 151.1 mW
     - reported
   * - IR drop at TT, VDD / VSS (340 source points a rail)
     - 1.69% / 1.72%
     - <= 3%
   * - synthesized cells, buffers and ties aside
     - 104,920
     - <= 150,000
   * - routing: opens, shorts, rule violations
     - 0, 0, 0 of 127,039 nets
     - 0
   * - DRC deck
     - passed on 139 of 693 windows
     - 0
   * - bench: payload, ingress latency, XOFF latency
     - 417.3 Gb/s, 9 cycles, 5 cycles
     - >= 394, <= 10, <= 9
   * - die, core, cell area, wire length
     - 65,109 um2, 64,002 um2, 19,488 um2, 1.4765e6 um
     - die area not locked yet

Setup is the ECO stage's start and end figure of +73.4 ps within 2.1 ps
(``make correlate``). Hold at FF, +11.0 ps on the scan input of
``u_pacer.g_channel[62].credit_q[0]``, is the ECO stage's figure. The
utilization of the final DEF is 49.7% (the floorplan check), against 47.8%
placed.

What was not run: ``rebuilt``, ``levels`` and ``faults`` list nothing for
this level, and the kit has no antenna rules. The DRC deck ran on the
sample of windows that the command draws; the others were not read.
