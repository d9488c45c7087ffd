set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc microns {value dbu} {
  format %.3f [expr {double($value) / $dbu}]
}

# The tap cell step cuts rows around macros only, so the rows under each
# hard blockage are cut here. Otherwise the channels keep short rows that
# fill with end caps.
proc block_region {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  create_blockage -region [list [microns $x1 $dbu] [microns $y1 $dbu] [microns $x2 $dbu] [microns $y2 $dbu]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {max(0, ($x1 - $x) / $spacing)}]
    set east_start [expr {$x + max(0, ($x2 - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

proc widen {box halo core} {
  lassign $box x1 y1 x2 y2
  list $x1 [expr {max([$core yMin], $y1 - $halo)}] $x2 [expr {min([$core yMax], $y2 + $halo)}]
}

# The macros' M4 pins are 24 nm squares reached along M4 tracks only, so
# each macro moves inward by less than a track until its pins are on them.
# When the core edges lie on a 2.16 um grid (eight rows) no move is needed.
proc on_track {block master y inward} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin tracks pitch
  set centre ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$centre eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$centre eq ""} {
    error "macros: [$master getName] has no M4 signal pin"
  }
  set off [expr {($y + $centre - $origin) % $pitch}]
  if {$off == 0} {
    return $y
  }
  expr {$inward eq "down" ? $y - $off : $y + $pitch - $off}
}

# macros by master and index
set data [dict create]
set wheel [dict create]
set meta {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {g_data\W*(\d+)\W} $name -> index]} {
        error "macros: no data word index in $name"
      }
      dict set data $index $inst
    }
    fakeram7_256x32 {
      lappend meta $inst
    }
    fakeregfile_128x64 {
      if {![regexp {g_bank\W*(\d+)\W} $name -> index]} {
        error "macros: no wheel bank index in $name"
      }
      dict set wheel $index $inst
    }
  }
}
if {[dict size $data] != 16 || [llength $meta] != 1 || [dict size $wheel] != 2} {
  error "macros: expected 16 data, 1 metadata and 2 wheel macros,\
    found [dict size $data], [llength $meta] and [dict size $wheel]"
}
for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $data $index]} {
    error "macros: data word $index is missing"
  }
}
foreach index {0 1} {
  if {![dict exists $wheel $index]} {
    error "macros: wheel bank $index is missing"
  }
}
set meta [lindex $meta 0]
set middle [expr {($core_ly + $core_uy) / 2}]

# row geometry
# Back-to-back macros abut exactly. Rounding each slot up to whole sites
# left gaps of 10 to 20 nm between their obstructions, narrower than the
# router's spacing rule, so only the row start and the channels stay on the
# site grid.
set data_master [[dict get $data 0] getMaster]
set data_height [$data_master getHeight]
set data_slot [$data_master getWidth]
set narrow_slot [[$meta getMaster] getWidth]
set channel [snap_up [expr {round(12.0 * $dbu)}] $site_width]
set pair_width [expr {2 * $data_slot + $channel}]
set row_extent [expr {4 * $pair_width - $data_slot + [$data_master getWidth]}]
set offset [expr {($core_ux - $core_lx - $row_extent) / 2}]
set row_start [expr {$core_lx + ($offset / $site_width) * $site_width}]
if {$row_start - 2 * $narrow_slot - $channel < $core_lx} {
  error "macros: the core is too narrow for the macro rows"
}

# data rows, words 0..7 north and 8..15 south
for {set index 0} {$index < 16} {incr index} {
  set column [expr {$index % 8}]
  set x [expr {$row_start + ($column / 2) * $pair_width + ($column % 2) * ($data_slot + $channel)}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  if {$index < 8} {
    set y [on_track $block $data_master [expr {$core_uy - $data_height}] down]
  } else {
    set y [on_track $block $data_master $core_ly up]
  }
  set inst [dict get $data $index]
  place_macro -macro_name [$inst getName] -location [list [microns $x $dbu] [microns $y $dbu]] \
    -orientation $orient -exact
}

# metadata and wheel bank 0 face each other west of the north row
set wheel_master [[dict get $wheel 0] getMaster]
set wheel_height [$wheel_master getHeight]
set x [expr {$row_start - $narrow_slot}]
set inst [dict get $wheel 0]
set y [on_track $block $wheel_master [expr {$core_uy - $wheel_height}] down]
place_macro -macro_name [$inst getName] -location [list [microns $x $dbu] [microns $y $dbu]] \
  -orientation R0 -exact
set x [expr {$x - $channel - $narrow_slot}]
set y [on_track $block [$meta getMaster] [expr {$core_uy - [[$meta getMaster] getHeight]}] down]
place_macro -macro_name [$meta getName] -location [list [microns $x $dbu] [microns $y $dbu]] \
  -orientation MY -exact

# wheel bank 1 backs onto the south row, pins to the west strip
set inst [dict get $wheel 1]
set x [expr {$row_start - $narrow_slot}]
set y [on_track $block $wheel_master $core_ly up]
place_macro -macro_name [$inst getName] -location [list [microns $x $dbu] [microns $y $dbu]] \
  -orientation R0 -exact

set macros [concat [dict values $data] [dict values $wheel] [list $meta]]
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}

# pin channels
set channels {}
foreach west $macros {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {[$east getOrient] ne "R0" || $gap < $channel || $gap >= $channel + $site_width} {
      continue
    }
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$top > $bottom} {
      lappend channels [list [$west_box xMax] $bottom [$east_box xMin] $top]
    }
  }
}

# Blockages reach a row halo past the macros' inner edges, where the tap
# cell step would otherwise leave short rows between two halos.
set halo_y 0
if {[info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
}
foreach box $channels {
  block_region $block {*}[widen $box $halo_y $core]
}

# east corners
# The packer sits at the east edge, and a row's read registers gathered
# beside it in the corner level with the macros. Their wires then ran along
# the row on M6, the one free horizontal layer over the macros, and
# overflowed where they came down at the row's end. A soft blockage keeps
# global placement out of the corners, so the registers stand clear of the
# rows. A partial one would put the corners' taps under a blockage, which
# detailed placement refuses.
# The last macro of a row faces west, and hold buffers of its pins more than
# its width above the channel mouth were legalised behind it, each wire
# crossing the macro twice. A hard strip behind it, wider than the deepest
# pin's distance to the mouth less the macro's width, leaves the mouth
# nearer. East of the strip the rows stay for the port buffers.
set behind [expr {round(25.0 * $dbu)}]
foreach side {north south} {
  set row_end $core_lx
  set inner [expr {$side eq "north" ? $core_uy : $core_ly}]
  dict for {index inst} $data {
    set box [$inst getBBox]
    if {([$box yMin] > $middle) == ($side eq "north")} {
      set row_end [expr {max($row_end, [$box xMax])}]
      set inner [expr {$side eq "north" ? min($inner, [$box yMin]) : max($inner, [$box yMax])}]
    }
  }
  if {$side eq "north"} {
    set y1 $inner
    set y2 $core_uy
    set soft_y1 [expr {$inner - $halo_y}]
  } else {
    set y1 $core_ly
    set y2 $inner
    set soft_y1 $core_ly
  }
  set strip_end [snap_up [expr {$row_end + $behind}] $site_width]
  block_region $block $row_end $y1 $strip_end $y2
  set soft_y2 [expr {$side eq "north" ? $core_uy : $inner + $halo_y}]
  create_blockage -region [list [microns $row_end $dbu] [microns $soft_y1 $dbu] \
    [microns $core_ux $dbu] [microns $soft_y2 $dbu]] -soft
  puts "macros: $side-east corner from [microns $row_end $dbu] um, hard to [microns $strip_end $dbu] um"
}

# short row ends
# The tap cell step cuts rows a halo away from each macro. A gap beside a
# macro whose rows would come out under 14 um is closed, since such rows
# get no taps.
set halo 0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
}
set shortest [expr {round(14.0 * $dbu)}]
set row_ends {}
foreach side {north south} {
  set levels {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {([$box yMin] > $middle) == ($side eq "north")} {
      lappend levels [$box yMin] [$box yMax]
    }
  }
  set levels [lsort -integer -unique $levels]
  for {set level 0} {$level < [llength $levels] - 1} {incr level} {
    set bottom [lindex $levels $level]
    set top [lindex $levels [expr {$level + 1}]]
    set edges [list [list $core_lx $core_lx]]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box yMin] <= $bottom && [$box yMax] >= $top} {
        lappend edges [list [$box xMin] [$box xMax]]
      }
    }
    lappend edges [list $core_ux $core_ux]
    set edges [lsort -integer -index 0 $edges]
    for {set gap 0} {$gap < [llength $edges] - 1} {incr gap} {
      set left [lindex $edges $gap 1]
      set right [lindex $edges [expr {$gap + 1}] 0]
      set length [expr {$right - $left}]
      if {$left != $core_lx} {
        incr length -$halo
      }
      if {$right != $core_ux} {
        incr length -$halo
      }
      if {$right - $left < $site_width || $length >= $shortest} {
        continue
      }
      set inside 0
      foreach box $channels {
        lassign $box x1 y1 x2 y2
        if {$left >= $x1 && $right <= $x2 && $bottom >= $y1 && $top <= $y2} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend row_ends [list $left $bottom $right $top]
      }
    }
  }
}

# stacked pieces of one gap become one blockage
set merged {}
foreach box [lsort -integer -index 1 $row_ends] {
  lassign $box x1 y1 x2 y2
  set last [lindex $merged end]
  if {$last ne {} && [lindex $last 0] == $x1 && [lindex $last 2] == $x2 && [lindex $last 3] == $y1} {
    lset merged end 3 $y2
  } else {
    lappend merged $box
  }
}
foreach box $merged {
  block_region $block {*}[widen $box $halo_y $core]
}
