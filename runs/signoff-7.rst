signoff-7
=========

The recording run of release 1.1: ``make signoff SIGNOFF_ARGS="-j 5
--record"`` at commit 7ebbd2b (``NUM_CORES=4``) on 2026-12-22 from 11:26 to
13:38 UTC (132 minutes: the sign-off command, the final clock report and the
project's own checks), on the layout that ``make eco`` had built from an
empty ``build/`` at the same commit on a replacement machine (eco-1: final
DEF 4e5ccfd8864c..., route-5's e5fa04ea6462... as the ECO's start). Four
documents were edited and not committed when it ran; no file that the flow,
the sign-off configuration or an own check reads differed from the commit.

Verdict
-------

The command's summary lines, in the order it wrote them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 164 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  structure    7 of 7 items passed, 193 s
   PASS  frozen       7 of 7 items passed, 740 s
   PASS  grid         7 of 7 items passed, 964 s
   PASS  equiv        6 of 6 items passed, 1076 s
   PASS  lvs          7 of 7 items passed, 1164 s
   PASS  crossings    6 of 6 items passed, 1250 s
   PASS  electrical   13 of 13 items passed, 2342 s
   PASS  parasitics   3 of 3 items passed, 2351 s
   PASS  slack        36 of 36 items passed, 2360 s
   PASS  corners      11 of 11 items passed, 2360 s
   PASS  coverage     3 of 3 items passed, 3102 s
   PASS  bench        16 of 16 items passed, 3364 s
   PASS  power        4 of 4 items passed, 3365 s
   PASS  macros       15 of 15 items passed, 3838 s
   PASS  ir           2 of 2 items passed, 4534 s
   PASS  gatesim      24 of 24 items passed, 4547 s
   PASS  rtl          7 of 7 items passed, 5064 s
   PASS  drc          3 of 3 items passed, 6341 s
   PASS  exceptions   3 of 3 items passed, 6777 s
   PASS  constrained  19 of 19 items passed, 6779 s
   PASS  clocks       16 of 16 items passed, 6779 s
   PASS  sdc          21 of 21 items passed, 6782 s
   PASS  routing      6 of 6 items passed, 7162 s
   PASS  mutants      2 of 2 items passed, 7338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brenta_era: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  read          /work/main/build/flow/results/asap7/brenta_era/eco/6_final.def

``frozen`` held the layout to route-5's final DEF: ports, pins, pin order,
outline, clock tree, placement and logic with 0 changes each; 111 cells
added, 0 removed, 0 resized, 0 moved, 223 nets rerouted. The goals include
hold at least +10 ps (``hold_slack_ns`` 0.010865). The run wrote its 17
figures to ``runs/signoff.csv``, which the release run is held to.

Figures
-------

Setup +67.3 ps at SS (functional), scan shift +869.8 ps at SS; hold +10.87
ps at FF, +11.84 ps at SS, +13.00 ps at TT, the same in both modes; power
148.75 mW at TT (123.6 mW of it in the macros, estimate); IR drop VDD 1.60%
(11.2 mV), VSS 1.68% (11.7 mV); cell area 17,169.3 um2, 108,473 placed
cells, utilization 49.38%; wire 1,265,020.8 um, 1,313,825 vias; router and
DRC violations 0; clock latency 306.9 ps mean at SS, skew 45.3 ps, port
skew 22.4 ps, clock slew 27.7 ps; bench 418 Gb/s, latency 9 cycles, XOFF 4
cycles; coverage 98.52% lines, 97.95% branches; mutants 90% (control 80%).

``make hold-census`` on this run (every mode and corner, under +10 ps: none):

.. code-block:: text

   func   FF          15.0     10.87         1229           61           39            0            0   1329
   func   FF      worst scan_input: +11.00 ps, u_pacer.g_channel[41].credit_q[22]$_DFF_P_/SI
   func   FF      worst port_input: +10.87 ps, u_ring.in_data_q[4]$_SDFF_PP0_/D from ring_in_data[4]
   func   FF      worst register: +11.14 ps, u_ingress.in_beat[104]$_DFF_P_/D
   func   FF      worst macro_input: +15.00 ps, u_buffer.g_data[3].u_ram.u_macro/wd_in[62]
   func   FF      worst port_output: +54.12 ps, scan_out[31]
   func   SS      worst ...: +11.84 ps (scan input); TT: +13.00 ps (scan input)

(the lines are shortened; shift mode reads the same.)

Own checks
----------

Every own check of the final layout ran after the command in the same
invocation: ``own checks: 14 passed, 0 failed`` (check-gds-layers,
power-sources, final-floorplan, scan-shift, test-scan-shift, four-state,
four-state-netlist, eqcheck-final, views, test-views, compare-views,
test-compare-views, hold-cells, correlate). The equivalence job proved the
ECO'd final netlist equal to the RTL; the views were rebuilt from the ECO'd
layout and passed with their failing cases; the timing views agree with the
block within 3 ps (208 arcs at SS and at FF); the flow's timing of the final
layout agrees with sign-off's (hold at FF +10.2 against +10.9 ps, setup
+67.3 at SS in both).
