read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_picture: $::env(CONGESTION_DEF) has no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# gcell capacity and usage, as the global route left them
set tech [[ord::get_db] getTech]
set in [open $::env(CONGESTION_GCELLS)]
set filled 0
while {[gets $in line] >= 0} {
  set values [lassign $line key]
  switch $key {
    grid {
      if {$values ne [list $columns $rows]} {
        error "congestion_picture: gcell grid $values in the data, $columns $rows in the DEF"
      }
    }
    layer {
      set layer [$tech findLayer [lindex $values 0]]
      if {$layer eq "NULL"} {
        error "congestion_picture: unknown layer [lindex $values 0]"
      }
    }
    capacity - usage {
      set row [lindex $values 0]
      set column 0
      foreach value [lrange $values 1 end] {
        if {$key eq "capacity"} {
          $grid setCapacity $layer $column $row $value
        } else {
          $grid setUsage $layer $column $row $value
        }
        incr column
      }
      incr filled
    }
    default {
      error "congestion_picture: unexpected line in $::env(CONGESTION_GCELLS): $key"
    }
  }
}
close $in
if {$filled == 0} {
  error "congestion_picture: no gcell data in $::env(CONGESTION_GCELLS)"
}

# the heat map over all layers, without fill and wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
# In batch the map stays empty unless it is rebuilt after the data is in.
gui::set_heatmap Routing rebuild
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $dbu}]
}
save_image -area $area \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
