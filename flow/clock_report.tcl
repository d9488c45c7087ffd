source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set corners $::env(CORNERS)

# parasitics
# A routed layout is timed on the flow's SPEF, read for each corner. Extraction alone leaves the timer
# with pin loads only. Before routing the clock wires are estimated on M5, as the tree builder saw them.
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Latency of a clock's rising edge at a pin, midway between early and late, in ps.
proc clock_report_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_report: no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

proc clock_report_stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $mean $high
}

# Buffers and levels of the tree that a net drives, through buffers and inverters only.
proc clock_report_tree {net} {
  set buffers 0
  set depth 0
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      foreach pin [$item getITerms] {
        if {[$pin isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
          continue
        }
        incr buffers
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level $next
  }
  list $buffers $depth
}

set lines {}
lappend lines "clock report: $::env(CLOCK_REPORT_DB)"
lappend lines [format "parasitics: %s" [expr {$::env(CLOCK_REPORT_SPEF) ne "" ? $::env(CLOCK_REPORT_SPEF) : "placement estimate"}]]
lappend lines ""
lappend lines [format "%-9s %-7s %6s %9s %9s %9s %8s %9s %9s" Clock Corner Sinks "Min (ps)" "Mean (ps)" \
  "Max (ps)" "Skew" "Macros" "Slew (ps)"]

# registers and macros of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "clock_report: $name reaches no register"
  }
  foreach corner $corners {
    set latencies [lmap pin $registers { clock_report_latency $pin $name $corner }]
    lassign [clock_report_stats $latencies] low mean high
    set macro_text "-"
    if {[llength $macros] > 0} {
      lassign [clock_report_stats [lmap pin $macros { clock_report_latency $pin $name $corner }]] macro_low - macro_high
      set macro_text [format "%+.0f..%+.0f" [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }
    set slew 0.0
    foreach pin $registers {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    lappend lines [format "%-9s %-7s %6d %9.1f %9.1f %9.1f %8.1f %9s %9.1f" $name $corner [llength $registers] \
      $low $mean $high [expr {$high - $low}] $macro_text $slew]
  }
  set root [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  lassign [clock_report_tree $root] buffers depth
  lappend tree_lines [format "%-9s %6d buffers, %2d levels from the port (gated branches not counted)" $name $buffers $depth]
}

lappend lines ""
lappend lines "Latencies are taken midway between early and late arrival, over the rising-edge registers."
lappend lines "Skew is the spread of those latencies. Macros gives the macro clock pins against the register mean."
lappend lines "Slew is the worst rising slew at a register clock pin over the corners loaded."
lappend lines ""
lappend lines {*}$tree_lines

# scan enable tree
set scan_net [[$block findBTerm scan_en] getNet]
lassign [clock_report_tree $scan_net] buffers depth
lappend lines [format "%-9s %6d buffers, %2d levels from the port" scan_en $buffers $depth]

set report [join $lines "\n"]
puts $report
set channel [open $::env(CLOCK_REPORT_FILE) w]
puts $channel $report
close $channel

if {$buffers == 0} {
  error "clock_report: scan_en drives its loads with no buffer tree"
}
