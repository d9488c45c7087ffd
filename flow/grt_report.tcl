# port buffers back at their pins
# The stage's own repair is the last step that moves cells. A port buffer that it pulled off its pin
# goes back, a repair buffer that took a port net goes to its pin, and only the nets that the moves
# touch are routed again.
source [file join [file dirname [info script]] port_sites.tcl]
set port_congestion $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
file delete $port_congestion
set strays [port_site_strays]
port_site_restore $strays
set takers [port_site_takers]
if {[llength $strays] > 0 || $takers > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $port_congestion
  estimate_parasitics -global_routing
}

# Slack on the global routes, after the stage's own repair, against the floors that detailed routing
# needs. Setup gains 20 ps or more from global to detailed routes on this kit, so a small miss may go on.
set lines {}
set verdict route
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set setup_total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  lappend lines [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
  if {$setup < $::env(ROUTE_MIN_SETUP_SLACK) || $hold < $::env(ROUTE_MIN_HOLD_SLACK)} {
    set verdict stop
  }
}
lappend lines "floors: setup $::env(ROUTE_MIN_SETUP_SLACK) ps, hold $::env(ROUTE_MIN_HOLD_SLACK) ps,\
 overflow at most $::env(ROUTE_MAX_OVERFLOW) tracks"

# overflow of the last route, from the last congestion report that the stage wrote
set congestion ""
foreach name {congestion_post_port_buffers congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design congestion} {
  if {[file exists $::env(REPORTS_DIR)/$name.rpt]} {
    set congestion $::env(REPORTS_DIR)/$name.rpt
    break
  }
}
if {$congestion eq ""} {
  error "grt_report: the stage wrote no congestion report"
}
set channel [open $congestion r]
set edges 0
set tracks 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    incr edges
    incr tracks $excess
  }
}
close $channel
lappend lines "overflow: $tracks tracks on $edges gcell edges over the derated capacity ([file tail $congestion])"
if {$tracks > $::env(ROUTE_MAX_OVERFLOW)} {
  set verdict stop
}
lappend lines "verdict: $verdict"

set channel [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
