# every corner, so that the port budgets count from a register that is near the mean at all three
define_corners SS TT FF
foreach {corner role} {SS SLOW TT TYPICAL FF FAST} {
  foreach library $::env(${role}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC)

# write_sdc names the first corner's library in every set_driving_cell, which a session with another
# corner's libraries does not have. The name is taken out, so that each corner finds the driver in its own.
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $::env(VIEW_SDC) w]
puts -nonewline $channel $text
close $channel
puts "write_mode_view: $drivers port drivers without a library name"
