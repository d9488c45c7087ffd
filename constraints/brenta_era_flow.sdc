source constraints/brenta_era_func.sdc

# Placement, clock tree and repair leave scan_en free, so that the port gets its input buffer and its
# buffer tree, and every SI path is timed as shift mode uses it. Sign-off holds scan_en in each mode
# instead.
unset_case_analysis [get_ports scan_en]

# scan_en timing as the Brenta-ERA specification gives it (Test): a change comes at least 2 ns after a
# rising clock edge, far later than any clock arrival plus hold time in the block, so its tree gets no
# hold padding. The tree must settle within 3 ns, timed from the pin alone, and design repair still
# bounds its slew, capacitance and fanout.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
