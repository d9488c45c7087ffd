set block [ord::get_db_block]
set core [$block getCoreArea]

# port buffers restored
# The timing-driven repair inside global placement may remove a port buffer; in the 64-channel derivative
# it took those of four ing_data inputs, whose nets then drove logic and a flop straight from the pin.
# Each input other than a clock that reaches more than one pin gets a buffer again, at its pin. Where
# every port buffer stands, as in the 48-channel block, nothing is changed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set restored 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$port getName]] >= 0 || $net eq "NULL" ||
      [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell BUFx3_ASAP7_75t_SL \
    -buffer_name port_restored -location $location]
  puts "port_buffers: [get_full_name $buffer] restored on [$port getName]"
  incr restored
}
puts "port_buffers: $restored port buffers restored"

# port buffers to their pins
# Global placement pulls a port's buffer toward the logic, and left output nets up to 250 um long between
# buffer and pin. Its timing-driven repair also buffers unbuffered inputs itself, and left such a buffer
# 130 um from its pin in both levels, so any buffer that is the only cell on a port net counts. It also
# rebuffers an input with a pair of inverters, and left the first up to 130 um from its pin (190 inputs
# at 48 channels in release 1.3), so an inverter that is the only cell on a port net counts too. The
# timing views leave that net out of their clock-to-output arcs, so each port cell moves to its pin here,
# ahead of repair, and the long wire ends up inside the block, where repair buffers it and the arcs count
# it. Detailed placement then finds the nearest legal site.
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
  if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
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
puts "port_buffers: $moved port buffers and inverters moved to their pins"
