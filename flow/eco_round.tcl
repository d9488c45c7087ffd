source $::env(ECO_SCRIPTS)/eco_timing.tcl

set edit_below $::env(ECO_HOLD_EDIT_PS)
set aim $::env(ECO_HOLD_AIM_PS)
set guard [expr {$::env(ECO_SETUP_BOUND_PS) + $::env(ECO_SETUP_MARGIN_PS)}]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cells_per_pin 3

# every hold check under the edit threshold at any corner, worst first
set targets [dict create]
foreach corner $corners {
  foreach check [eco_hold_checks $corner $edit_below] {
    lassign $check endpoint kind slack
    if {![dict exists $targets $endpoint] || $slack < [lindex [dict get $targets $endpoint] 1]} {
      dict set targets $endpoint [list $kind $slack $corner]
    }
  }
}
set order [lsort -real -index 1 [lmap {endpoint value} $targets {list $endpoint [lindex $value 1]}]]
puts "eco: [llength $order] endpoints under $edit_below ps"

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# worst setup slack through every pin of a net
proc net_setup {net} {
  set slacks [dict create]
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set slacks [get_full_name $pin] [get_property $pin slack_max]
  }
  return $slacks
}

# The guard holds if no pin of the touched nets ends under the bound plus margin, unless the edit
# left that pin's slack where it was. A pin that was already under the guard keeps the edit possible
# so long as the edit does not make it worse.
proc setup_kept {before nets} {
  foreach net $nets {
    dict for {pin slack} [net_setup $net] {
      if {$slack eq "INF" || $slack >= $::guard} {
        continue
      }
      if {[dict exists $before $pin] && $slack >= [dict get $before $pin] - 0.1} {
        continue
      }
      return [list 0 $pin $slack]
    }
  }
  return [list 1 "" ""]
}

proc endpoint_hold {endpoint} {
  get_property [get_pins $endpoint] slack_min
}

# One delay cell on the pin, the smallest that brings the endpoint to the aim, or the largest that
# keeps setup. Returns the instance, or "" if even the smallest breaks the guard.
proc pad_pin {pin endpoint} {
  set iterm [$::block findITerm [get_full_name $pin]]
  set net [get_nets -of_objects $pin]
  set before [net_setup $net]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set inst ""
  set kept ""
  foreach master $::delay_cells {
    if {$inst eq ""} {
      set inst [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
                  -buffer_name eco_hold -net_name eco_hold]
    } else {
      replace_cell $inst $master
    }
    set nets [list $net [get_nets -of_objects $pin]]
    lassign [setup_kept $before $nets] ok worst_pin worst_slack
    if {!$ok} {
      puts "eco: $master at [get_full_name $pin] takes $worst_pin to [eco_ps $worst_slack] ps setup"
      break
    }
    set kept $master
    if {[endpoint_hold $endpoint] >= $::aim} {
      break
    }
  }
  if {$kept eq ""} {
    set new_net [get_nets -of_objects $pin]
    disconnect_pin $new_net $pin
    delete_instance $inst
    delete_net $new_net
    connect_pin $net $pin
    return ""
  }
  if {[get_property $inst ref_name] ne $kept} {
    replace_cell $inst $kept
  }
  return $inst
}

# Candidate pins: the endpoint, then each cell input back along the worst hold path, nearest first.
proc candidate_pins {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1] 0]
  set pins {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend pins $pin
  }
  lrange $pins 0 2
}

# edits
set edits {}
set new_cells {}
set touched_nets {}
foreach entry $order {
  lassign $entry endpoint first_slack
  lassign [dict get $targets $endpoint] kind slack corner
  set start_slack [endpoint_hold $endpoint]
  if {$start_slack >= $edit_below} {
    lappend edits [list $endpoint $kind $corner [eco_ps $slack] - - [eco_ps $start_slack] "met by an earlier edit"]
    continue
  }
  set placed {}
  foreach pin [candidate_pins $endpoint] {
    for {set count 0} {$count < $cells_per_pin && [endpoint_hold $endpoint] < $aim} {incr count} {
      set old_net [get_full_name [get_nets -of_objects $pin]]
      set inst [pad_pin $pin $endpoint]
      if {$inst eq ""} {
        lappend touched_nets $old_net
        break
      }
      lappend placed "[get_full_name $inst]:[get_property $inst ref_name]@[get_full_name $pin]"
      lappend new_cells [get_full_name $inst]
      lappend touched_nets $old_net [get_full_name [get_nets -of_objects $pin]]
    }
    if {[endpoint_hold $endpoint] >= $aim} {
      break
    }
  }
  set end_slack [endpoint_hold $endpoint]
  set setup [eco_ps [get_property [get_pins $endpoint] slack_max]]
  set note [expr {$end_slack >= $edit_below ? "padded" : ([llength $placed] ? "short of the threshold" : "withheld by the setup guard")}]
  lappend edits [list $endpoint $kind $corner [eco_ps $slack] [join $placed ","] $setup [eco_ps $end_slack] $note]
}

set channel [open $::env(ECO_EDITS) w]
puts $channel "endpoint\tkind\tcorner\thold_before_ps\tcells\tsetup_after_ps\thold_after_ps\tresult"
foreach edit $edits {
  puts $channel [join $edit "\t"]
}
close $channel
puts "eco: [llength $new_cells] delay cells on [llength $edits] endpoints"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# reroute the nets that the edits changed
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 {*}$route_args
if {[file size $::env(ECO_DRC)] > 0} {
  error "eco: the router left violations, see $::env(ECO_DRC)"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

global_connect
write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
