set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chains were stitched by location before the clock tree existed, so consecutive flops often sit on
# different clock gates, and hold repair then pads most scan inputs. Here each chain keeps its flops,
# its first flop and its last flop, and the flops between are ordered again by leaf buffer and clock
# gate. The last flop stays because the stitch has already kept it off the synchronizer first stages.

proc scan_reorder_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc scan_reorder_is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs and output ports that a net reaches through buffers and inverters.
proc scan_reorder_next {net} {
  set scan_inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend scan_inputs $inst
      } elseif {[scan_reorder_is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $scan_inputs $ports
}

# The flop or port that drives a scan input through buffers and inverters.
proc scan_reorder_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return port
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {![scan_reorder_is_buffer $source]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Flops of each chain in shift order, traced from its scan_in port, and the clock of its first flop.
proc scan_reorder_trace {block} {
  set chains [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] || [$port getNet] eq "NULL"} {
      continue
    }
    set members {}
    set seen [dict create]
    set net [$port getNet]
    while {1} {
      lassign [scan_reorder_next $net] scan_inputs ports
      if {[llength $scan_inputs] == 0} {
        break
      }
      if {[llength $scan_inputs] > 1} {
        error "scan reorder: chain $index forks after [llength $members] flops"
      }
      set inst [lindex $scan_inputs 0]
      if {[dict exists $seen [$inst getName]]} {
        error "scan reorder: chain $index runs into a loop at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] == 0} {
      continue
    }
    if {"scan_out\[$index\]" ni $ports} {
      error "scan reorder: chain $index does not reach scan_out\[$index\]"
    }
    dict set chains $index $members
  }
  return $chains
}

# Leaf net and branch of a flop's clock. The branch is the clock gate above the leaf or, for a flop on
# no gate, the clock port.
proc scan_reorder_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [list $leaf [$port getName] [$port getName]]
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set root [lindex [scan_reorder_clock $source] 2]
      return [list $leaf [$source getName] $root]
    }
    if {![scan_reorder_is_buffer $source]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  error "scan reorder: the clock of [$inst getName] does not come from a port through buffers and clock gates"
}

# Hold shortfall of a hop, in ps, and its wire, weighed at half a picosecond a micron so that a group
# moves across the chain only to save a hold buffer. Clock pessimism removal credits only the common
# part of the tree, so flops on different gates need the launch clock about 20 ps after the capture
# clock to meet hold unpadded, and flops on one gate about 2 ps (measured on route-4).
proc scan_reorder_cost {from to} {
  lassign $from branch_from latency_from x_from y_from
  lassign $to branch_to latency_to x_to y_to
  set need [expr {$branch_from eq $branch_to ? 2.0 : 20.0}]
  set wire [expr {abs($x_from - $x_to) + abs($y_from - $y_to)}]
  expr {max(0.0, $need - ($latency_from - $latency_to)) + 0.5 * $wire}
}

proc scan_reorder_centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_reorder_latency {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    error "scan reorder: no clock pin of [$inst getName] in the timer"
  }
  set latency [get_property $pin arrival_min_rise]
  if {![string is double -strict $latency]} {
    error "scan reorder: [$inst getName] has no clock arrival ('$latency')"
  }
  return $latency
}

# Orders groups from the first to the last by moving one group at a time to where it costs least,
# until no move gains.
proc scan_reorder_groups {names costs} {
  set order $names
  set count [llength $order]
  for {set pass 0} {$pass < 200} {incr pass} {
    set moved 0
    for {set position 1} {$position < $count - 1} {incr position} {
      set group [lindex $order $position]
      set before [lindex $order [expr {$position - 1}]]
      set after [lindex $order [expr {$position + 1}]]
      set saved [expr {[dict get $costs $before $group] + [dict get $costs $group $after] - [dict get $costs $before $after]}]
      set rest [lreplace $order $position $position]
      set best ""
      for {set slot 1} {$slot < $count - 1} {incr slot} {
        set left [lindex $rest [expr {$slot - 1}]]
        set right [lindex $rest $slot]
        set added [expr {[dict get $costs $left $group] + [dict get $costs $group $right] - [dict get $costs $left $right]}]
        if {$added < $saved - 1e-6 && ($best eq "" || $added < $best_added)} {
          set best $slot
          set best_added $added
        }
      }
      if {$best ne ""} {
        set order [linsert $rest $best $group]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return $order
}

# Takes a scan input off its net, and removes the buffers that drove it once they drive nothing.
proc scan_reorder_release {pin} {
  set net [$pin getNet]
  $pin disconnect
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return
      }
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq "" || ![scan_reorder_is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_reorder_figures {members facts} {
  set leaf_changes 0
  set branch_changes 0
  set shortfall 0.0
  set wire 0.0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [dict get $facts $from] leaf_from branch_from latency_from x_from y_from
    lassign [dict get $facts $to] leaf_to branch_to latency_to x_to y_to
    set wire [expr {$wire + abs($x_from - $x_to) + abs($y_from - $y_to)}]
    if {$leaf_from eq $leaf_to} {
      continue
    }
    incr leaf_changes
    incr branch_changes [expr {$branch_from ne $branch_to}]
    set shortfall [expr {$shortfall + [scan_reorder_cost [list $branch_from $latency_from 0 0] [list $branch_to $latency_to 0 0]]}]
  }
  list $leaf_changes $branch_changes $shortfall $wire
}

set chains [scan_reorder_trace $block]
if {[dict size $chains] == 0} {
  error "scan reorder: no chain runs from a scan_in port"
}

# clock facts of every flop
set facts [dict create]
set clock_of [dict create]
dict for {index members} $chains {
  foreach inst $members {
    lassign [scan_reorder_clock $inst] leaf branch root
    dict set facts $inst [list $leaf $branch [scan_reorder_latency $inst] {*}[scan_reorder_centre $inst $dbu]]
    dict set clock_of $index $root
  }
}

# new order of each chain
set totals [dict create before {0 0 0.0 0.0} after {0 0 0.0 0.0}]
set orders [dict create]
dict for {index members} $chains {
  set first [lindex $members 0]
  set last [lindex $members end]

  # groups by leaf, in the stitched order of their first flop
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [lindex [dict get $facts $inst] 0] $inst
  }
  set first_group [lindex [dict get $facts $first] 0]
  set last_group [lindex [dict get $facts $last] 0]
  set summary [dict create]
  dict for {leaf flops} $groups {
    set latency 0.0
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [dict get $facts $inst] - branch flop_latency flop_x flop_y
      set latency [expr {$latency + $flop_latency}]
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set size [llength $flops]
    dict set summary $leaf [list $branch [expr {$latency / $size}] [expr {$x / $size}] [expr {$y / $size}]]
  }

  # Groups start in the stitched order with each clock gate's leaves together. The first flop's group
  # leads and the last flop's group ends the chain.
  set middle {}
  dict for {leaf flops} $groups {
    if {$leaf ne $first_group && $leaf ne $last_group} {
      lappend middle $leaf
    }
  }
  set branch_rank [dict create]
  set rank 0
  foreach leaf $middle {
    set branch [lindex [dict get $summary $leaf] 0]
    if {![dict exists $branch_rank $branch]} {
      dict set branch_rank $branch [incr rank]
    }
  }
  set middle [lmap entry [lsort -integer -index 0 [lmap leaf $middle {
    list [dict get $branch_rank [lindex [dict get $summary $leaf] 0]] $leaf
  }]] { lindex $entry 1 }]
  set names [concat [list $first_group] $middle]
  if {$last_group ne $first_group} {
    lappend names $last_group
  }
  set costs [dict create]
  foreach from $names {
    foreach to $names {
      dict set costs $from $to [scan_reorder_cost [dict get $summary $from] [dict get $summary $to]]
    }
  }
  if {[llength $names] > 2} {
    set names [scan_reorder_groups $names $costs]
  }

  # Within a group the flops follow the nearest neighbour from where the chain enters it.
  set order [list $first]
  lassign [dict get $facts $first] - - - at_x at_y
  foreach leaf $names {
    set rest {}
    foreach inst [dict get $groups $leaf] {
      if {$inst ne $first && $inst ne $last} {
        lappend rest $inst
      }
    }
    while {[llength $rest] > 0} {
      set best 0
      set best_distance ""
      for {set position 0} {$position < [llength $rest]} {incr position} {
        lassign [dict get $facts [lindex $rest $position]] - - - x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set inst [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $inst
      lassign [dict get $facts $inst] - - - at_x at_y
    }
  }
  if {$last ne $first} {
    lappend order $last
  }
  if {[lsort $order] ne [lsort $members]} {
    error "scan reorder: chain $index lost or gained flops in the new order"
  }
  dict set orders $index $order

  foreach {stage list} [list before $members after $order] {
    set figures [scan_reorder_figures $list $facts]
    dict set totals $stage [lmap total [dict get $totals $stage] figure $figures { expr {$total + $figure} }]
  }
}

# stitch again
set released 0
set moves {}
dict for {index order} $orders {
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    if {[scan_reorder_source $inst] ne $previous} {
      scan_reorder_release [$inst findITerm SI]
      lappend moves $inst $previous
      incr released
    }
    set previous $inst
  }
}
foreach {inst previous} $moves {
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
}

# The netlist must now shift in the new order.
set traced [scan_reorder_trace $block]
dict for {index order} $orders {
  if {![dict exists $traced $index] || [dict get $traced $index] ne $order} {
    error "scan reorder: chain $index does not shift in the order that was stitched"
  }
}

# chain files for the shift simulation and the floorplan check
set report_dir [expr {[info exists ::env(SCAN_CHAIN_DIR)] ? $::env(SCAN_CHAIN_DIR) : "build/flow"}]
file mkdir $report_dir
set summary_file [open $report_dir/scan_chains.txt w]
set order_file [open $report_dir/scan_chain_flops.txt w]
foreach index [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $index]
  puts $summary_file "$index [llength $order] [dict get $clock_of $index]"
  set position 0
  foreach inst $order {
    puts $order_file "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $summary_file
close $order_file

foreach stage {before after} {
  lassign [dict get $totals $stage] leaf_changes branch_changes shortfall wire
  puts [format "scan reorder: %-6s %5d leaf changes, %5d gate changes, hold shortfall %.0f ps, chain wire %.0f um" \
    $stage $leaf_changes $branch_changes $shortfall $wire]
}
puts "scan reorder: [dict size $orders] chains, $released scan inputs stitched again"
