read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_dump: $::env(CONGESTION_DB) holds no global route"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# capacity and usage of every gcell, one line per layer and row
set out [open $::env(CONGESTION_GCELLS) w]
puts $out "grid $columns $rows"
set routed 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  puts $out "layer [$layer getName]"
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set used [expr {int([$grid getUsage $layer $column $row])}]
      lappend usage $used
      incr routed $used
    }
    puts $out "capacity $row $capacity"
    puts $out "usage $row $usage"
  }
}
close $out
if {$routed == 0} {
  error "congestion_dump: no gcell of $::env(CONGESTION_DB) has any usage"
}

# the placement under the map
write_def $::env(CONGESTION_DEF)
puts "congestion_dump: $columns x $rows gcells, $routed tracks used, written to $::env(CONGESTION_GCELLS)"
