source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# layout and sign-off-equal parasitics
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow typical fast}
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_IN)
}

# The functional constraints set the port budgets from the mean clock arrival, so they are read after
# the parasitics and with the tree marked as built. Shift mode is not timed here: with scan_en at 1
# every clock gate's SE is held high, and the timer then passes no rising edge through the gates.
# The SI hold arcs do not depend on SE, so functional mode times every scan input.
set ::clock_tree_built 1
cd [file dirname $::env(ECO_SCRIPTS)]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_ps {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return $value
  }
  format %.2f $value
}

proc eco_kind {path_end} {
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  if {[get_property $endpoint is_port]} {
    return port_output
  }
  if {[get_property $endpoint lib_pin_name] eq "SI"} {
    return scan_input
  }
  if {[get_property $startpoint is_port]} {
    return port_input
  }
  set master [[[$::block findInst [get_full_name [get_property $endpoint instance]]] getMaster] getName]
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return macro_input
  }
  return register
}

# hold checks under a slack at one corner: {endpoint kind slack startpoint}, worst first
proc eco_hold_checks {corner below} {
  set checks {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $below -sort_by_slack] {
    lappend checks [list [get_full_name [get_property $path_end endpoint]] [eco_kind $path_end] \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  }
  return $checks
}

proc eco_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc eco_wire_length {} {
  set length 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  expr {double($length) / $::dbu}
}

proc eco_power_mw {corner} {
  with_output_to_variable text {report_power -corner $corner}
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
      return [format %.2f [expr {$total * 1000.0}]]
    }
  }
  error "eco: no total in report_power"
}

# gcell edges over the derated capacity, and the tracks over it, in a global route's congestion report
proc eco_overflow {file} {
  set channel [open $file r]
  set edges 0
  set tracks 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr edges
      incr tracks $excess
    }
  }
  close $channel
  list $edges $tracks
}

# figures of the layout as it stands, one per line, for the round check and the run record
proc eco_report {file round} {
  set lines {}
  lappend lines "round $round"
  lappend lines "layout $::env(ECO_DB_IN)"
  lappend lines "spef $::env(ECO_SPEF_IN)"
  set cells 0
  set added 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
    if {[string match eco_hold* [$inst getName]]} {
      incr added
    }
  }
  lappend lines "cells $cells"
  lappend lines "eco_cells $added"
  lappend lines [format "cell_area_um2 %.2f" [eco_cell_area]]
  lappend lines [format "wire_length_um %.1f" [eco_wire_length]]
  lappend lines "power_mw typical [eco_power_mw typical]"
  lassign [eco_overflow $::env(ECO_CONGESTION)] edges tracks
  lappend lines "overflow_edges $edges"
  lappend lines "overflow_tracks $tracks"
  foreach corner $::corners {
    lappend lines "setup_wns_ps $corner [eco_ps [worst_slack -max -corner $corner]]"
    lappend lines "hold_wns_ps $corner [eco_ps [worst_slack -min -corner $corner]]"
  }
  lappend lines "hold_listed_below_ps $::env(ECO_HOLD_LIST_PS)"
  foreach corner $::corners {
    foreach check [eco_hold_checks $corner $::env(ECO_HOLD_LIST_PS)] {
      lassign $check endpoint kind slack startpoint
      lappend lines "hold_check $corner $kind [eco_ps $slack] $endpoint from $startpoint"
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join [lsearch -all -inline -not -glob $lines "hold_check *"] "\n"]
}
