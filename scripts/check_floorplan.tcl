set ::failures 0

proc report {item pass detail} {
  if {$pass} {
    puts [format "PASS  %-13s %s" $item $detail]
  } else {
    puts [format "FAIL  %-13s %s" $item $detail]
    incr ::failures
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A later plain assignment wins over an earlier one, and ?= counts only
# when nothing else sets the name, as in make.
proc make_variable {text name} {
  set value ""
  set weak ""
  foreach line [split $text "\n"] {
    regsub {#.*$} $line {} line
    if {[regexp "^\\s*(?:export\\s+|override\\s+)*${name}\\s*(\\?|:|::)?=\\s*(.*?)\\s*\$" $line -> kind assigned]} {
      if {$kind eq "?"} {
        if {$weak eq ""} {
          set weak $assigned
        }
      } else {
        set value $assigned
      }
    }
  }
  if {$value eq ""} {
    set value $weak
  }
  return $value
}

set design_file [setting FLOORPLAN_CHECK_DESIGN ""]
set config_file [setting FLOORPLAN_CHECK_CONFIG flow/config.mk]
set chains_file [setting FLOORPLAN_CHECK_CHAINS build/flow/scan_chains.txt]

# design
if {[catch {
  if {$design_file eq ""} {
    error "FLOORPLAN_CHECK_DESIGN names no DEF or database"
  }
  if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
  } else {
    set lefs [setting FLOORPLAN_CHECK_LEFS ""]
    if {$lefs eq ""} {
      set lefs [concat [setting TECH_LEF ""] [setting SC_LEF ""] [setting ADDITIONAL_LEFS ""]]
    }
    if {[llength $lefs] < 2} {
      error "no technology and cell LEFs given (FLOORPLAN_CHECK_LEFS or TECH_LEF, SC_LEF, ADDITIONAL_LEFS)"
    }
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $design_file
  }
} message]} {
  report read 0 "$design_file: $message"
  exit 1
}
if {[catch {ord::get_db_block} block] || $block eq "NULL" || [llength [$block getRows]] == 0} {
  report read 0 "$design_file holds no block with rows"
  exit 1
}
report read 1 $design_file
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (double($core_width) * $core_height)}]
report utilization [expr {abs($utilization - 48.0) <= 3.0}] \
  [format "%.1f%% of the core (target 48 +/- 3)" $utilization]

# core shape
set aspect [expr {double($core_width) / $core_height}]
report aspect [expr {abs($aspect / 1.6 - 1.0) <= 0.02}] \
  [format "core %s x %s um, %.3f:1 west to east (target 1.6 within 2%%)" [microns $core_width] [microns $core_height] $aspect]

# outline
# The die and core boxes are fixed in the flow settings, so that every run and both copies in the NPU
# share one outline.
# a level's settings may follow the block's, so the files are read in order and the last setting holds
if {[catch {
  set config_text ""
  foreach file $config_file {
    set channel [open $file r]
    append config_text [read $channel] "\n"
    close $channel
  }
} message]} {
  report outline 0 "$config_file: $message"
  set config_text ""
}
set faults {}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set wanted [make_variable $config_text $name]
  set built [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[llength $wanted] != 4} {
    lappend faults "$name is not set to four numbers in $config_file"
    continue
  }
  foreach want $wanted have $built {
    if {![string is double -strict $want] || abs($want - $have) > 0.001} {
      lappend faults "$name is $built, settings give $wanted"
      break
    }
  }
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
report outline [expr {$faults eq {}}] [expr {$faults eq {} ? \
  [format "die %s x %s um (%.1f um2), core and die as set" [microns [$die dx]] [microns [$die dy]] $die_area] : \
  [join $faults "; "]}]

# macros
set data [dict create]
set wheel [dict create]
set meta {}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[regexp {g_data\W*(\d+)\W} $name -> index]} {
        dict set data $index $inst
      } else {
        lappend faults "no word index in $name"
      }
    }
    fakeram7_256x32 {
      lappend meta $inst
    }
    fakeregfile_128x64 {
      if {[regexp {g_bank\W*(\d+)\W} $name -> index]} {
        dict set wheel $index $inst
      } else {
        lappend faults "no bank index in $name"
      }
    }
    default {
      lappend faults "unknown macro $name"
    }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
}
report orientation [expr {$faults eq {}}] \
  [expr {$faults eq {} ? "[llength $macros] macros, R0 and MY only, fixed" : [join $faults "; "]}]

proc flush_with {inst side core row_height} {
  set box [$inst getBBox]
  if {$side eq "north"} {
    return [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height}]
  }
  return [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $row_height}]
}

set faults {}
set channels {}
if {[dict size $data] != 16 || [llength $meta] != 1 || [dict size $wheel] != 2} {
  lappend faults "found [dict size $data] data, [llength $meta] metadata and [dict size $wheel] wheel macros"
} else {
  set meta [lindex $meta 0]
  foreach first {0 8} side {north south} {
    set row_left [[[dict get $data $first] getBBox] xMin]
    set row_right [[[dict get $data [expr {$first + 7}]] getBBox] xMax]
    set centre_offset [expr {abs(($row_left + $row_right) - ([$core xMin] + [$core xMax])) / 2}]
    if {$centre_offset > $site_width} {
      lappend faults "$side data row is [microns $centre_offset] um off the middle"
    }
    for {set column 0} {$column < 8} {incr column} {
      set inst [dict get $data [expr {$first + $column}]]
      set box [$inst getBBox]
      if {![flush_with $inst $side $core $row_height]} {
        lappend faults "data [expr {$first + $column}] is not flush with the $side edge"
      }
      set wanted [expr {$column % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $wanted} {
        lappend faults "data [expr {$first + $column}] is [$inst getOrient], not $wanted"
      }
      if {$first == 8} {
        set above [[dict get $data $column] getBBox]
        if {[$above xMin] != [$box xMin]} {
          lappend faults "data $column and [expr {$column + 8}] are not in one column"
        }
      }
      if {$column == 7} {
        continue
      }
      set next [[dict get $data [expr {$first + $column + 1}]] getBBox]
      set gap [expr {[$next xMin] - [$box xMax]}]
      if {$column % 2 == 0} {
        if {$gap < round(11.0 * $dbu) || $gap > round(13.0 * $dbu)} {
          lappend faults "channel after data [expr {$first + $column}] is [microns $gap] um"
        }
        lappend channels [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
      } elseif {$gap != 0} {
        lappend faults "pairs at data [expr {$first + $column}] are [microns $gap] um apart"
      }
    }
  }
  set west [[dict get $data 0] getBBox]
  foreach inst [list $meta [dict get $wheel 0]] {
    if {[[$inst getBBox] xMax] > [$west xMin] || ![flush_with $inst north $core $row_height]} {
      lappend faults "[$inst getName] is not at the west end of the north row"
    }
  }
  set inst [dict get $wheel 1]
  if {[[$inst getBBox] xMax] > [[[dict get $data 8] getBBox] xMin] || ![flush_with $inst south $core $row_height]} {
    lappend faults "[$inst getName] is not at the west end of the south row"
  }
  set meta_box [$meta getBBox]
  set wheel_box [[dict get $wheel 0] getBBox]
  if {[$meta getOrient] eq "MY" && [[dict get $wheel 0] getOrient] eq "R0"} {
    lappend channels [list [$meta_box xMax] [$wheel_box yMin] [$wheel_box xMin] [$wheel_box yMax]]
  }
}
report macro_rows [expr {$faults eq {}}] \
  [expr {$faults eq {} ? "rows of four facing pairs north and south, metadata and wheel banks west" : [join $faults "; "]}]

# channel blockages
set faults {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set covered 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  if {$covered < 0.99 * ($x2 - $x1) * ($y2 - $y1)} {
    lappend faults "channel at x [microns $x1] um lacks a hard blockage"
  }
}
report blockages [expr {$channels ne {} && $faults eq {}}] \
  [expr {$faults eq {} ? "[llength $channels] pin channels under hard blockages" : [join $faults "; "]}]

# east corners
proc covered {block x1 y1 x2 y2 soft} {
  set area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] != $soft || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  expr {$area >= 0.99 * ($x2 - $x1) * ($y2 - $y1)}
}

set faults {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
foreach side {north south} {
  set row_end ""
  dict for {index inst} $data {
    set box [$inst getBBox]
    if {([$box yMin] > $middle) != ($side eq "north")} {
      continue
    }
    if {$row_end eq "" || [$box xMax] > $row_end} {
      set row_end [$box xMax]
    }
    if {$side eq "north"} {
      set y1 [$box yMin]
      set y2 [$core yMax]
    } else {
      set y1 [$core yMin]
      set y2 [$box yMax]
    }
  }
  if {$row_end eq ""} {
    lappend faults "no $side macro row"
    continue
  }
  if {![covered $block $row_end $y1 [expr {$row_end + $strip}] $y2 0]} {
    lappend faults "$side row lacks a hard blockage 25 um behind its last macro"
  }
  if {![covered $block [expr {$row_end + $strip}] $y1 [$core xMax] $y2 1]} {
    lappend faults "$side-east corner lacks a soft blockage"
  }
}
report corners [expr {$faults eq {}}] \
  [expr {$faults eq {} ? "hard strip behind each row's last macro, soft blockage over the rest of each east corner" : [join $faults "; "]}]

# pins
set faults {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match ing_* $name]} {
    set edge west
    set layers {M4 M6}
  } elseif {[string match pcs_* $name] || [string match fc_* $name]} {
    set edge east
    set layers {M4 M6}
  } else {
    set edge north
    set layers {M5}
  }
  set pins [$bterm getBPins]
  if {$pins eq {}} {
    lappend faults "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {$sides ne [list $edge] || $layer ni $layers} {
        lappend faults "$name on [expr {$sides eq {} ? "no edge" : [join $sides /]}] $layer"
      }
    }
  }
  dict incr counts $edge
}
report pins [expr {$faults eq {}}] [expr {$faults eq {} ? \
  "west [dict get $counts west] (M4, M6), east [dict get $counts east] (M4, M6), north [dict get $counts north] (M5), south 0" : \
  "[llength $faults] misplaced: [join [lrange $faults 0 9] {; }]"}]

# port buffers at their pins
# The only cell on a signal port's net is its port buffer or inverter. It must stand within 4 um of the nearest
# row to its pin, measured from pin centre to cell edge: 4 um of port net is about the 3 ps that the
# timing views are held to at SS, and it leaves room for a buffer that its neighbours or a resize slid
# a few sites along its row. A pin over a macro row is measured from the row below it. Global placement
# leaves the buffers near their logic, and the resize step moves them to their pins, so a placed DEF is
# not checked.
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}
}

if {[setting FLOORPLAN_CHECK_STAGE final] eq "placed"} {
  puts [format "SKIP  %-13s %s" port_buffers "a placed DEF, whose port buffers are not yet at their pins"]
} else {
  set misses [setting FLOORPLAN_CHECK_PORT_MISSES ""]
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 ||
        [llength [$net getBTerms]] != 1 || [$bterm getBPins] eq {}} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach row $row_boxes {
      set distance [box_distance $x $y $row]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set cell [$inst getBBox]
    set distance [box_distance $x $y [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
    lappend buffers [list [expr {$distance - $nearest}] [$bterm getName] [$inst getName] $distance]
  }
  set faults {}
  set known {}
  set worst none
  foreach buffer [lsort -integer -decreasing -index 0 $buffers] {
    lassign $buffer beyond port inst distance
    set entry "$port ($inst) [microns $distance] um from its pin, [microns $beyond] beyond the nearest row"
    if {$worst eq "none" && $port ni $misses} {
      set worst $entry
    }
    if {$beyond <= round(4.0 * $dbu)} {
      continue
    }
    if {$port in $misses} {
      lappend known $entry
    } else {
      lappend faults $entry
    }
  }
  if {$known ne {}} {
    puts "      [llength $known] listed misses: [join $known {; }]"
  }
  if {$buffers eq {}} {
    report port_buffers 0 "no port buffers found"
  } elseif {$faults eq {}} {
    report port_buffers 1 "[expr {[llength $buffers] - [llength $known]}] of [llength $buffers] buffers within 4 um of\
      the nearest row to their pins, [llength $known] listed misses beyond it; worst of the others $worst"
  } else {
    report port_buffers 0 "[llength $faults] of [llength $buffers] buffers more than 4 um beyond the nearest row\
      to their pins, worst first: [join [lrange $faults 0 9] {; }]"
  }
}

# routing layers
set faults {}
if {[catch {
  set text ""
  foreach file $config_file {
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
} message]} {
  lappend faults "can't read $config_file"
} else {
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} wanted {M2 M7} {
    set value [make_variable $text $name]
    if {$value ne $wanted} {
      lappend faults "$name is '$value' in $config_file, not $wanted"
    }
  }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        dict set high [$layer getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict set high [$layer getName] 1
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict set high [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[dict size $high] > 0} {
  lappend faults "shapes on [join [dict keys $high] {, }]"
}
report layers [expr {$faults eq {}}] [expr {$faults eq {} ? "routing M2 to M7, nothing above M7" : [join $faults "; "]}]

# threshold voltage mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
report slvt [expr {$cells > 0 && $share <= 32.0}] [format "%d of %d cells, %.1f%% (limit 32%%)" $slvt $cells $share]

# scan chains
set faults {}
set lengths {}
if {[catch {
  set handle [open $chains_file]
  set lines [split [read $handle] "\n"]
  close $handle
} message]} {
  lappend faults "can't read $chains_file"
} else {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set seen [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> index length clock]} {
      lappend faults "unreadable line '$line'"
      continue
    }
    lappend lengths $length
    if {$length > 400} {
      lappend faults "chain $index has $length flops"
    }
    if {$index >= $ports || [dict exists $seen $index]} {
      lappend faults "chain $index is listed twice or has no scan input"
    }
    dict set seen $index 1
  }
  if {[llength $lengths] == 0} {
    lappend faults "no chains listed"
  }
}
report scan_chains [expr {$faults eq {}}] [expr {$faults eq {} ? \
  "[llength $lengths] chains for $ports scan inputs, longest [tcl::mathfunc::max {*}$lengths] flops (limit 400)" : [join $faults "; "]}]

if {$::failures > 0} {
  puts "floorplan check: $::failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
