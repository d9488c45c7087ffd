source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORRELATE_DB)

# The SPEF is read before the constraints, because the port budgets are set from the mean clock
# arrival on the final wires.
set corner $::env(CORNERS)
read_spef -corner $corner $::env(CORRELATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]

# register latencies
# Each is taken midway between early and late arrival of the rising edge, in ps. Macros and clock gates
# are no sinks of the tree and are left out.
set clock core_clk
set head "($clock ^) r "
set latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]] > 0} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "correlate: no rising $clock arrival at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
}
if {[llength $latencies] == 0} {
  error "correlate: $clock reaches no register"
}

set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]

set lines {}
lappend lines "corner $corner"
lappend lines "spef $::env(CORRELATE_SPEF)"
lappend lines "sinks [llength $latencies]"
lappend lines [format "latency_mean_ps %.1f" $mean]
lappend lines [format "latency_max_ps %.1f" $high]
lappend lines [format "skew_ps %.1f" [expr {$high - $low}]]
lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [worst_slack -min]]

set report [join $lines "\n"]
puts $report
set channel [open $::env(CORRELATE_FILE) w]
puts $channel $report
close $channel
