set design_file [expr {[info exists ::env(HOLD_CELLS_DB)] ? $::env(HOLD_CELLS_DB) : ""}]
set report_file [expr {[info exists ::env(HOLD_CELLS_REPORT)] ? $::env(HOLD_CELLS_REPORT) : ""}]

proc hold_cells_fail {message} {
  puts "hold cells: FAIL $message"
  exit 1
}

# design
if {$design_file eq "" || $report_file eq ""} {
  hold_cells_fail "HOLD_CELLS_DB and HOLD_CELLS_REPORT must both be set"
}
if {[catch {
  if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $design_file
  }
} message]} {
  hold_cells_fail "can't read $design_file: $message"
}
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  hold_cells_fail "$design_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc hold_cells_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc hold_cells_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc hold_cells_is_register {master_name} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name
}

# Endpoint kinds that a net reaches, through buffers and any other combinational cell. The result of
# each net is kept, so every net is walked once.
set ::net_kinds [dict create]

proc hold_cells_kinds {net} {
  set id [$net getId]
  if {[dict exists $::net_kinds $id]} {
    return [dict get $::net_kinds $id]
  }
  dict set ::net_kinds $id {}
  set kinds {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {OUTPUT INOUT}} {
      lappend kinds output_port
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds macro_input
    } elseif {[hold_cells_is_register $master_name]} {
      switch -- $pin_name {
        SI { lappend kinds scan_input }
        SE { lappend kinds scan_enable }
        CLK { lappend kinds clock }
        default { lappend kinds functional }
      }
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend kinds {*}[hold_cells_kinds [$out getNet]]
        }
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::net_kinds $id $kinds
  return $kinds
}

# Where a flop's clock comes from: its leaf net, and the clock gate or port whose branch holds it.
proc hold_cells_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list "" ""]
  }
  set leaf [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [list $leaf "free [$port getName]"]
    }
    set driver [hold_cells_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list $leaf "gated [$source getName]"]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      break
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list $leaf unknown]
}

# What launches a scan input: the flop whose QN reaches it through buffers, or a port.
proc hold_cells_launch {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach port [$net getBTerms] {
      return [list port [$port getName]]
    }
    set driver [hold_cells_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      return [list flop $source]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      return [list none ""]
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
  return [list none ""]
}

# Kind of chain hop between a launching and a capturing flop.
proc hold_cells_hop {launch capture} {
  lassign $launch what source
  if {$what eq "port"} {
    return "from a scan_in port"
  }
  if {$what ne "flop"} {
    return "from no flop or port"
  }
  lassign [hold_cells_branch $source] leaf_from branch_from
  lassign [hold_cells_branch $capture] leaf_to branch_to
  if {$leaf_from eq $leaf_to} {
    return "same leaf buffer"
  }
  if {$branch_from eq $branch_to} {
    return "same branch, other leaf"
  }
  if {[lindex $branch_from 0] eq "gated" && [lindex $branch_to 0] eq "gated"} {
    return "between two gated branches"
  }
  if {[lindex $branch_from 0] ne [lindex $branch_to 0]} {
    return "between gated and free branches"
  }
  return "other"
}

# design totals, counted as the floorplan check counts them
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [hold_cells_area $inst]}]
}

# Hold repair names every buffer that it inserts holdN, and the ECO names its delay cells eco_holdN.
# A cell of either name that is no buffer means the naming has changed, and the counts would be wrong.
set hold_cells {}
set sources {repair eco}
foreach inst [$block getInsts] {
  if {![regexp {^(eco_)?hold[0-9]+$} [$inst getName] -> eco]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master_name]} {
    hold_cells_fail "[$inst getName] is a $master_name, not a buffer"
  }
  lappend hold_cells [list $inst [expr {$eco eq "" ? "repair" : "eco"}]]
}
if {[llength $hold_cells] == 0} {
  hold_cells_fail "$design_file has no hold buffers (holdN or eco_holdN), so it is not a layout after hold repair"
}

# classify
set class_names {scan_input scan_enable functional macro_input output_port clock mixed}
set counts [dict create]
set areas [dict create]
set mixes [dict create]
set hops [dict create]
set masters [dict create]
set unreached {}
foreach name $class_names {
  foreach source $sources {
    dict set counts $name $source 0
  }
  dict set areas $name 0.0
}
foreach entry $hold_cells {
  lassign $entry inst source
  set out [$inst findITerm Y]
  set net [$out getNet]
  set kinds [expr {$net eq "NULL" ? {} : [hold_cells_kinds $net]}]
  if {[llength $kinds] == 0} {
    lappend unreached [$inst getName]
    continue
  }
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {$class eq "mixed"} {
    dict incr mixes [join $kinds +]
  }
  dict set counts $class $source [expr {[dict get $counts $class $source] + 1}]
  dict set areas $class [expr {[dict get $areas $class] + [hold_cells_area $inst]}]
  dict incr masters "$class [[$inst getMaster] getName]"

  # chain hop of each scan input that this cell serves
  if {$class eq "scan_input"} {
    set launch [hold_cells_launch [[$inst findITerm A] getNet]]
    set pending [list $net]
    while {[llength $pending] > 0} {
      set next [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach pin [$next getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set load [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI" && [regexp {^SDF} [[$load getMaster] getName]]} {
          dict incr hops [hold_cells_hop $launch $load]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
  }
}
if {[llength $unreached] > 0} {
  hold_cells_fail "[llength $unreached] hold buffers reach no register, macro or output port, for example\
    [join [lrange $unreached 0 4] {, }]"
}

# report
set total [llength $hold_cells]
set total_area [expr [join [dict values $areas] +]]
set source_totals [dict create repair 0 eco 0]
foreach entry $hold_cells {
  dict incr source_totals [lindex $entry 1]
}
set lines {}
lappend lines "design    $design_file"
lappend lines [format "cells     %d, %.1f um2 (macros, fill and taps left out)" $cells $cell_area]
lappend lines [format "hold      %d buffers, %.1f um2, %.1f%% of the cells and %.1f%% of their area" \
  $total $total_area [expr {100.0 * $total / $cells}] [expr {100.0 * $total_area / $cell_area}]]
lappend lines [format "          %d from the flow's hold repair (holdN), %d delay cells from the ECO (eco_holdN)" \
  [dict get $source_totals repair] [dict get $source_totals eco]]
lappend lines ""
lappend lines [format "%-14s %8s %7s %7s %7s %10s" class buffers repair eco share "area um2"]
foreach name $class_names {
  set repair [dict get $counts $name repair]
  set eco [dict get $counts $name eco]
  lappend lines [format "%-14s %8d %7d %7d %6.1f%% %10.1f" $name [expr {$repair + $eco}] $repair $eco \
    [expr {100.0 * ($repair + $eco) / $total}] [dict get $areas $name]]
}
lappend lines [format "%-14s %8d %7d %7d %6.1f%% %10.1f" total $total [dict get $source_totals repair] \
  [dict get $source_totals eco] 100.0 $total_area]
if {[dict size $mixes] > 0} {
  lappend lines ""
  lappend lines "mixed buffers by the endpoint kinds that they reach"
  foreach {kinds count} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {
    lappend lines [format "  %-40s %6d" $kinds $count]
  }
}
if {[dict size $hops] > 0} {
  lappend lines ""
  lappend lines "scan inputs behind scan_input buffers, by chain hop"
  foreach {hop count} [lsort -stride 2 -index 1 -integer -decreasing $hops] {
    lappend lines [format "  %-40s %6d" $hop $count]
  }
}
lappend lines ""
lappend lines "buffers by class and cell"
foreach {key count} [lsort -stride 2 -index 0 $masters] {
  lappend lines [format "  %-40s %6d" $key $count]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "hold cells: written to $report_file"
