# Detailed placement puts each port buffer on the free site nearest its pin, and that site is kept on
# the instance as the property port_site. Setup repair moves cells toward their logic, and in
# route-c64-3 it pulled the buffer of ing_ready 31 um off its pin, where the timing views lose the wire
# between buffer and pin, so such a buffer is put back on its kept site.

# Beyond the nearest row, 4 um of port net is worth about the 3 ps that the views are held to at SS,
# and it covers a buffer that legalisation slid a few sites along its row after resizing (up to 3.3 um
# in both levels). A buffer counts as moved once it stands more than that from its kept site.
set ::port_site_margin 4.0

proc port_site_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    set inst [[lindex $pins 0] getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend buffers [list $port $inst]
    }
  }
  return $buffers
}

proc port_site_pin {port} {
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_site_distance {x y box} {
  expr {max(0, [lindex $box 0] - $x, $x - [lindex $box 2]) + max(0, [lindex $box 1] - $y, $y - [lindex $box 3])}
}

proc port_site_nearest_row {x y} {
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [port_site_distance $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc port_site_beyond_row {port inst} {
  lassign [port_site_pin $port] pin_x pin_y
  set box [$inst getBBox]
  set distance [port_site_distance $pin_x $pin_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  list $distance [expr {$distance - [port_site_nearest_row $pin_x $pin_y]}]
}

# Only a buffer that detailed placement put at its pin keeps a site. One that it could not place within
# the margin, or a repair buffer that took the port net from its port buffer, is left to the floorplan
# check.
proc port_site_record {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kept 0
  set left 0
  foreach entry [port_site_buffers] {
    lassign $entry port inst
    set property [odb::dbStringProperty_find $inst port_site]
    if {$property ne "NULL" && $property ne ""} {
      odb::dbProperty_destroy $property
    }
    if {[lindex [port_site_beyond_row $port $inst] 1] > $::port_site_margin * $dbu} {
      incr left
      continue
    }
    odb::dbStringProperty_create $inst port_site [$inst getLocation]
    incr kept
  }
  puts "port_sites: $kept port buffer sites kept, $left buffers beyond the margin left without one"
}

# buffers that stand more than the margin beyond the nearest row and more than the margin from their
# kept site, as {inst port x y distance} with the kept site and the distance from the pin in um
proc port_site_strays {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::port_site_margin * $dbu)}]
  set strays {}
  foreach entry [port_site_buffers] {
    lassign $entry port inst
    set property [odb::dbStringProperty_find $inst port_site]
    if {$property eq "NULL" || $property eq ""} {
      continue
    }
    lassign [$property getValue] site_x site_y
    lassign [$inst getLocation] x y
    if {abs($x - $site_x) + abs($y - $site_y) <= $margin} {
      continue
    }
    lassign [port_site_beyond_row $port $inst] distance beyond
    if {$beyond > $margin} {
      lappend strays [list $inst [$port getName] $site_x $site_y [expr {double($distance) / $dbu}]]
    }
  }
  return $strays
}

# A repair buffer that takes a port net from its port buffer has no kept site, and the hold and setup
# repairs left such buffers up to 120 um from their pins (95 inputs at 64 channels on the RTL of release
# 1.4). Each one beyond the margin moves to its pin, as the resize hook moves the port buffers, and the
# caller's detailed placement legalises it.
proc port_site_takers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach entry [port_site_buffers] {
    lassign $entry port inst
    set property [odb::dbStringProperty_find $inst port_site]
    if {$property ne "NULL" && $property ne ""} {
      continue
    }
    lassign [port_site_beyond_row $port $inst] distance beyond
    if {$beyond <= $::port_site_margin * $dbu} {
      continue
    }
    set master [$inst getMaster]
    lassign [port_site_pin $port] pin_x pin_y
    set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    puts [format "port_sites: %s on %s moved to its pin from %.1f um" [$inst getName] [$port getName] \
      [expr {double($distance) / $dbu}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port_sites: $moved repair buffers on port nets moved to their pins"
  return $moved
}

# the caller's detailed placement legalises the buffers put back
proc port_site_restore {strays} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach stray $strays {
    lassign $stray inst port site_x site_y distance
    lassign [$inst getLocation] x y
    puts [format "port_sites: %s on %s back from (%.3f, %.3f) to (%.3f, %.3f) um, %.1f um from its pin" \
      [$inst getName] $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $distance]
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
  }
  puts "port_sites: [llength $strays] port buffers put back"
}
