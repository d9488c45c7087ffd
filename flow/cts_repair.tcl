set block [ord::get_db_block]

# Buffers of the tree under a clock net that drive register clock pins. Clock gates end the walk, so
# the leaves of gated branches are left out.
proc cts_register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master_name [[[$pin getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master_name] && [[$pin getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$registers > 0 && $driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc cts_pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock pins onto the register tree
# Pins within 20 um of each other (a facing pair, both ports of a register file) form a group. Each
# group gets a BUFx12 of its own beside it. Wiring the pins straight onto a leaf net put up to 90 um
# of wire and 25 fF a pin on it, and slowed the clock edge of its flops to 180 ps. The buffer is fed
# CTS_SRAM_FEED_LEVELS levels above the nearest register leaf buffer: one level gives the flops'
# latency, and each further level clocks the macros a buffer earlier, which the 50 ps hold at their
# inputs needs and their 170 ps of input setup slack allows.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [cts_pin_centre $pin] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net group_x group_y group_pins
    if {$group_net eq $net_name && abs($group_x - $x) + abs($group_y - $y) <= 20 * $dbu} {
      lset groups $index 3 [concat $group_pins [list $pin]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $net_name $x $y [list $pin]]
  }
}

set leaves_by_clock [dict create]
set count 0
foreach group $groups {
  lassign $group net_name x y pins
  if {![dict exists $leaves_by_clock $net_name]} {
    set leaves [cts_register_leaves [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
      error "cts_repair: the tree of $net_name has no register leaf buffer for the macro clock pins"
    }
    dict set leaves_by_clock $net_name $leaves
  }
  set best ""
  foreach leaf [dict get $leaves_by_clock $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_SRAM_FEED_LEVELS)} {incr level} {
    set driver ""
    foreach pin [$feed getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  incr count
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set names {}
  foreach pin $pins {
    $pin connect $net
    lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  puts [format "cts_repair: %s on sram_clknet_%d, fed from %s, %.1f um from leaf buffer %s" \
    [join $names " "] $count [$feed getName] [expr {double($best_distance) / $dbu}] [$best getName]]
}
global_connect
detailed_placement

# constraints against the built tree
# The port delays count from the mean clock arrival once the tree stands, so the constraints are read
# again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains in the order of the built tree, which needs the clock arrivals
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
# The platform bars the HB delay cells with every *xp* cell, and BUFx2 alone took twice as many cells,
# so they are freed for this repair only. Setup repair mends hold as it goes, so they are freed for
# both passes.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing_helper -setup

# port buffers that setup repair pulled off their pins go back before hold repair sees them
source [file join [file dirname [info script]] port_sites.tcl]
set strays [port_site_strays]
port_site_restore $strays
if {[llength $strays] > 0} {
  estimate_parasitics -placement
}
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
port_site_takers

detailed_placement
check_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_repair: %s setup worst %.1f ps, hold worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
