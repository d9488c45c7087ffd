set corner $::env(VIEW_CORNER)
set role [dict get {SS SLOW TT TYPICAL FF FAST} $corner]
foreach library $::env(${role}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# parasitics
# The platform's extraction rules hold one model and no scaling for any corner, so each corner's SPEF is
# a copy of the flow's final one, and the corners differ only in their cell libraries.
file copy -force $::env(VIEW_FINAL_SPEF) $::env(VIEW_SPEF)

# functional mode, without the port drivers
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME)_$corner -cell_name $::env(VIEW_NAME) $::env(VIEW_LIB)
