read_db $::env(VIEW_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# netlist
# Fill, decap and tap cells have supply pins only, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "write_views: the netlist leaves out [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
