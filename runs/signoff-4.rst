signoff-4
=========

The whole sign-off of route-5 (RTL d58fe6f4fc94), from a clean checkout of
commit 458e57a with an empty ``build/``. ``make signoff NUM_CORES=4
SIGNOFF_ARGS="-j 5 --record --release"`` built synthesis to the GDS and ran
the project's own checks, but the sign-off command refused the two options
together (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``) and ran no check. The command was then run
on its own in the same checkout and build, ``signoff run
signoff/brenta_era.toml -j 5 --record``, in 7,116 s, and ``make correlate``
after it, since its table reads the command's report. The run wrote
``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3504 s
   PASS  gatesim      24 of 24 items passed, 4334 s
   PASS  routing      6 of 6 items passed, 4923 s
   PASS  drc          3 of 3 items passed, 6341 s
   PASS  mutants      2 of 2 items passed, 6882 s
   PASS  sdc          21 of 21 items passed, 7039 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brenta_era: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die-area goal (at most 60,750 um2) is among the goals, at 60,740.7 um2,
and the pending list is empty.

.. table:: Main figures against signoff-3 (route-4)

   ==============================  ==============  ==============
   Figure                          signoff-3       signoff-4
   ==============================  ==============  ==============
   setup, func SS                  +68.6 ps        +67.3 ps
   hold, func FF                   +4.8 ps         +1.9 ps
   setup, shift SS                 +818.5 ps       +869.8 ps
   core_clk mean latency, SS       288.5 ps        306.9 ps
   core_clk skew                   63.6 ps         45.3 ps
   port register skew              25.8 ps         22.4 ps
   register clock slew, TT         23.9 ps         27.7 ps
   IR drop, TT, VDD and VSS        1.70%, 1.69%    1.60%, 1.68%
   power, workload at TT           148.2 mW        148.7 mW
   macro power                     123.6 mW        123.6 mW
   placed cells                    115,573         108,362
   cell area                       17,631.8 um2    17,162.8 um2
   routed wire                     1,164.8 mm      1,265.0 mm
   rtl check, points not proved    772 of 68,522   766 of 68,522
   mutants (control)               90% (80%)       90% (80%)
   line and branch coverage        98.5%, 97.95%   98.5%, 97.95%
   ==============================  ==============  ==============

Setup, hold, the IR drop and the power are estimates: paths that touch the
macros and the macros' power rest on their typical-only views and the
assumed macro power (the specification's section on macro views and
estimates). The worst setup path runs inside the pacer, from
``u_pacer.s4_recip[7]`` to ``u_pacer.exact[40]``, and the worst
``pcs_ready`` path has +70.6 ps (review row R12).

The worst hold path at FF (+1.9 ps, the same in both modes) runs from
``scan_in[27]`` through its input buffer to the SI pin of
``u_regs.g_channel[8].g_used.entry_q[5]``. The port's input delay counts
from the mean clock arrival, and this flop sits behind a clock gate and
is clocked 16 ps after the mean, so its 31 ps of data path leaves little
over the 8 ps hold uncertainty. The flow read +1.4 ps on the same path on
the same SPEF. Hold repair in the flow runs before routing on estimated
parasitics with a 10 ps margin, and the port path kept less than that once
extracted.

Own checks
----------

``make signoff`` ran the project's checks of the final layout after the
refused command, and ``make correlate`` was run again after the whole run,
since it had failed for want of the command's report:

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
   FAIL correlate
   own checks: 13 passed, 1 failed

The two four-state lines are the RTL's and the final netlist's. The
equivalence line is ``make eqcheck-final``, on the final netlist. The hold
cell count gave 5,928 hold buffers (route-5). ``make correlate`` after the
sign-off run:

.. code-block:: text

   Figure                            Flow (ps)   Sign-off     Diff  Aim
   core_clk mean latency, SS             306.9      306.9     -0.0  within 10%
   core_clk mean latency, TT             225.0      225.0     -0.0  within 10%
   core_clk mean latency, FF             179.1      179.1     -0.0  within 10%
   core_clk max latency, SS              330.5          -        -  none, sign-off gives no such figure
   core_clk skew, worst corner            45.2       45.3     -0.1  none
   setup WNS, func SS                     67.3       67.3     -0.0  within 10 ps
   hold WNS, func FF                       1.4        1.9     -0.5  within 10 ps
   correlate: every compared figure within its aim

``make clock-report CLOCK_STAGE=final`` ran as part of ``make signoff`` and
gave the latencies of route-5.

What was not run
----------------

The sign-off command and the own checks ran in two invocations on the same
checkout and build, not in one ``make signoff``, because the command takes
``--record`` and ``--release`` only in separate runs, and the release bars
need a run of their own on the recorded figures. That run is signoff-5.
The notes of the command that bear on what was judged: the DRC
deck ran on 128 of the die's 640 windows, and 76,432 markers in 14 rules
that stock blocks break too were not judged; ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins; the macros are black boxes in DRC
and LVS; power leaves out glitch power; one set of RC rules serves every
corner.
