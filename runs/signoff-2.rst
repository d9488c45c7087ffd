signoff-2
=========

The whole sign-off of route-4 (RTL a4bff1368e22, layout of commit c1caf5a),
by ``make signoff CHANNELS=48 NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"``.
The sign-off command took 8,586 s and the project's own checks after it
about eight minutes. The run wrote ``runs/signoff.csv``.

.. image:: ../doc/layout.png
   :width: 480

The picture is the final layout of route-4, drawn by ``make
layout-picture`` from its DEF: the two macro rows against the north and
south edges, with the metadata macro and the wheel banks at their west ends,
every cell coloured by the unit it belongs to, and the M7 straps as ticks
beyond the north and south edges. Cells that carry no unit's name (logic,
buffers) take the unit that most of their neighbours on nets of up to 40
pins belong to, so the borders between units are approximate.

Verdict
-------

Every check of the sign-off command passed on its items, in both modes and
at SS, TT and FF. The verdict still reads ``SIGNOFF FAIL``, because nine
rows of the pending list (gatesim, rtl, power, ir, clocks, sdc, constrained,
exceptions and record, all from signoff-1) had nothing left under them, and
the command fails a row that no longer covers a miss. The list is empty
now, and the run is repeated as signoff-3 to give the verdict without them.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 4553 s
           fail pending/*: nothing fails under the pending row brenta_era:rtl: remove the row
   SIGNOFF FAIL brenta_era (not signed off): 20 passed; failed: gatesim, rtl, power, ir,
   clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

.. table:: Changes against signoff-1

   =============  ==============================  ==========================================
   Check          signoff-1 (route-3)             signoff-2 (route-4)
   =============  ==============================  ==========================================
   structure      16 constant outputs             pass, ``ing_afull[48..63]`` under
                                                  ``[[allow]]``
   rtl            117 registers differ            pass, 772 of 68,522 compare points rest on
                                                  20,000 random cycles instead of a proof
   gatesim        2 of 24 items pass              pass, every run from three random starts
                                                  and from ones, on both netlists
   power, ir      not run                         pass, 148.2 mW, VDD 1.70%, VSS 1.69%
   mutants        76.7%                           pass, 90% (control 80%)
   clocks, sdc,   audit timed out after 60 min    pass, with ``patience = 3``
   constrained,
   exceptions
   routing        0 (12 router markers)           pass, router violations 0
   =============  ==============================  ==========================================

signoff-1 ran earlier RTL (de017f516b8b). The pool count changed after it
(second review, case 6), and its old netlist held a sixteenth reservation
bin that the RTL does not have. On the landing RTL the gate-level runs
pass; the old failure was not traced further.

Figures
-------

.. code-block:: text

   setup_slack_func_SS_ns 0.068561    hold_slack_func_FF_ns 0.004765
   setup_slack_func_TT_ns 0.209165    hold_slack_func_TT_ns 0.007413
   setup_slack_func_FF_ns 0.282147    hold_slack_func_SS_ns 0.010925
   setup_slack_shift_SS_ns 0.818521   hold_slack_shift_FF_ns 0.004765
   clock_skew_ns 0.063625             clock_slew_ps 23.944
   port_skew_ns 0.025771              clock_latency_ns 0.288471
   power_mw 148.19 (macros 123.59, clock 7.03, leakage 2.62, TT, workload)
   ir_drop_pct 1.7037 (VDD 11.9 mV; VSS 1.6917%, 11.8 mV)
   utilisation_pct 50.16              cell_area_um2 17631.8
   placed_cells 115573                synth_cells 94945
   wire_length_um 1.1648e+06          router_violations 0   drc_violations 0
   lines_percent 98.52                branches_percent 97.95
   mutants_percent 90.0               control_mutants_percent 80.0

The setup and hold slack, the power and the IR drop are estimates, since
they rest on the macros' typical-only views and on their assumed power. The
worst setup slack at a macro pin is +70.1 ps at SS (into wheel bank 0's
write data), 1.5 ps above the block's, and the worst hold slack at a macro
pin is +14.7 ps at FF (into data word 1's write data). The power counts
51.6 mW that the macros' Liberty gives for the workload and the 72 mW
assumed for them in the locked limits, and the IR analysis places the same
power on each macro.

The worst setup path runs from ``pcs_ready`` into the packer's
``read_room_q`` at SS. The worst hold path, +4.8 ps at FF, is a scan path
between two of the pacer's ``due_q`` registers, and the worst functional
output hold is ``pcs_data[261]`` at +48 ps. The IR drop peaks near
(248.5, 101.9) um on both rails, east of the macro rows.

Project's own checks
--------------------

``make signoff`` ran these after the command. All passed:

.. code-block:: text

   check_gds_layers: PASS no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)
   power sources in signoff/brenta_era.toml match the final DEF
   floorplan check: all passed (utilization 50.2%, SLVT 0.4%, 64 chains, longest 347)
   SCAN SHIFT PASS: 64 chains, 22112 flops, 667 shift cycles, 20640 scan_out bits
   and the last 16 cycles of every stage compared
   FOUR STATE PASS: 732 core and 83 ring samples with every control output known (RTL)
   FOUR STATE PASS: the same on the final netlist

The scan shift check failed, as it must, on a chain one flop short, on an
open scan input and on two swapped flops. The hand-off views were built and
checked (``make views``), and the view check failed on a Liberty file
without ``pcs_valid`` and on swapped corners.

The clock report on the final layout (``make clock-report
CLOCK_STAGE=final``) gives:

.. code-block:: text

   Clock     Corner   Sinks  Min (ps) Mean (ps)  Max (ps)     Skew    Macros Slew (ps)
   core_clk  slow     21860     124.4     152.3     184.6     60.2  -49..-32      26.1
   core_clk  typical  21860      91.2     111.8     135.2     44.1  -37..-26      26.1
   core_clk  fast     21860      72.5      89.2     108.0     35.5  -31..-22      26.1
   ring_clk  slow       252      94.3     103.7     105.4     11.1         -      23.2
   ring_clk  typical    252      69.7      76.6      77.8      8.1         -      23.2
   ring_clk  fast       252      55.9      61.3      62.3      6.3         -      23.2

It reads the flow's own extraction, and its mean latency at SS (152 ps) is
about half of the sign-off command's (288 ps), while both give about 60 ps
of skew. The cause of the difference was not traced. The sign-off figure is
the one that the port budgets and the port skew check rest on.

Not checked
-----------

* The DRC deck ran on 128 of the die's 640 windows, as the command samples
  them; 82,122 markers in 13 rules that stock blocks break were not judged.
* ``rtl`` proved all but 772 compare points; those rest on 20,000 random
  cycles.
* The macros' timing views are typical only, and their power is what
  Liberty states plus an assumed figure per macro, so macro path slack,
  power and IR drop are estimates.
* The three SPEF views carry the same parasitics, since the platform's
  extraction rules have one model and no scaling by corner.
