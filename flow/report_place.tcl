source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb

# the constraints as written, not the flow's copy
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# slack by corner
foreach corner {slow fast} {
  foreach delay {max min} {
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "report_place: %s %s worst %.1f ps, total %.1f ps, %d failing endpoints" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay -corner $corner] $total [llength $failing]]
  }
}

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/3_6_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/3_6_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_6_electrical.rpt

# cells
set block [ord::get_db_block]
set cells 0
set slvt 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "report_place: %d cells, %d buffers, %d SLVT (%.1f%%)" $cells $buffers $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "report_place: cell area %.0f um2, utilization %.1f%%" [expr {$cell_area / $dbu / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# the plan's named paths: the picker's pick over every eligible channel, the pacer's read
# multiplexer by channel number, and almost-full to the west pins; each group must name objects
proc report_named {name objects args} {
  if {[llength $objects] == 0} {
    puts "report_place: $name: no objects found, not reported"
    return
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$args $objects]
  if {[llength $paths] == 0} {
    puts "report_place: $name: no timed path"
    return
  }
  set path [lindex $paths 0]
  puts [format "report_place: %s worst setup %.1f ps, from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_named "picker pick" [get_cells -quiet u_picker.elig_q*] -from
report_named "pacer read multiplexer" [get_cells -quiet u_pacer.s3_channel*] -from
report_named "almost-full to the west pins" [get_ports -quiet ing_afull*] -to
report_checks -path_delay max -corner slow -from [get_cells -quiet u_picker.elig_q*] -digits 1 \
  -fields {fanout} > $reports/3_6_setup_picker.rpt
report_checks -path_delay max -corner slow -to [get_ports -quiet ing_afull*] -digits 1 \
  -fields {fanout} > $reports/3_6_setup_afull.rpt
report_checks -path_delay max -corner slow -from [get_cells -quiet u_pacer.s3_channel*] -digits 1 \
  -fields {fanout} > $reports/3_6_setup_pacer_read.rpt
