set corner $::env(VIEW_CORNER)
set role [dict get {SS SLOW TT TYPICAL FF FAST} $corner]
foreach library $::env(${role}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# the timing view's own constraints and parasitics
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Each sampled input gets an input delay of zero on its clock, and each sampled output the load at which
# its clock-to-output is read from the Liberty file. Neither port has a driver, as in the view's session.
set inputs {}
foreach pair $::env(COMPARE_INPUTS) {
  lassign [split $pair :] clock port
  set_input_delay 0 -clock $clock [get_ports $port]
  lappend inputs $port
}
set outputs {}
foreach pair $::env(COMPARE_OUTPUTS) {
  lappend outputs [lindex [split $pair :] 1]
}
set_load $::env(COMPARE_LOAD) [get_ports $outputs]

set ps 1e12
set channel [open $::env(COMPARE_FILE) w]
puts $channel "# corner $corner load $::env(COMPARE_LOAD)"

foreach state {derated plain} {
  if {$state eq "plain"} {
    unset_timing_derate
  }

  # setup and hold: the largest margin over the endpoints that the port reaches
  foreach port $inputs {
    foreach {kind delay} {setup max hold min} {
      foreach {edge from} {rise -rise_from fall -fall_from} {
        set worst none
        foreach path_end [find_timing_paths $from [get_ports $port] -path_delay $delay -group_path_count 1] {
          if {[$path_end is_unconstrained] || ![$path_end is_check]} {
            continue
          }
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set check [$path_end margin]
          if {$kind eq "setup"} {
            set margin [expr {($arrival - $latency + $check) * $ps}]
          } else {
            set margin [expr {($latency - $arrival + $check) * $ps}]
          }
          if {$worst eq "none" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne "none"} {
          set worst [format %.3f $worst]
        }
        puts $channel [format "%-6s %-24s %-4s %-7s %s" $kind $port $edge $state $worst]
      }
    }
  }

  # clock-to-output, early and late, as arrivals at the port from the clock port's edge
  foreach port $outputs {
    with_output_to_variable text [list report_arrival -digits 4 [get_ports $port]]
    set found 0
    foreach {all clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)} $text] {
      puts $channel [format "%-6s %-24s %-4s %-7s %s" early $port rise $state $rise_early]
      puts $channel [format "%-6s %-24s %-4s %-7s %s" early $port fall $state $fall_early]
      puts $channel [format "%-6s %-24s %-4s %-7s %s" late $port rise $state $rise_late]
      puts $channel [format "%-6s %-24s %-4s %-7s %s" late $port fall $state $fall_late]
      incr found
    }
    if {$found != 1} {
      close $channel
      error "compare_timing_view: $found rising-edge arrivals at $port, expected one:\n$text"
    }
  }
}
close $channel
puts "compare_timing_view: [llength $inputs] inputs and [llength $outputs] outputs measured at $corner"
