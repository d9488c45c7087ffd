set block [ord::get_db_block]
set core [$block getCoreArea]

# port buffers to their pins
# Global placement pulls a port's buffer toward the logic, and left output nets up to 250 um long between
# buffer and pin. The timing views leave that net out of their clock-to-output arcs, so each port buffer
# moves to its pin here, ahead of repair, and the long wire ends up inside the block, where repair
# buffers it and the arcs count it. Detailed placement then finds the nearest legal site.
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set inst [[lindex $pins 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || ![regexp {^(BUF|HB)} [$master getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved to their pins"
