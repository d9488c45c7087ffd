set corner $::env(VIEW_CORNER)
set role [dict get {SS SLOW TT TYPICAL FF FAST} $corner]
foreach library $::env(${role}_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# parasitics
# The platform's extraction rules hold one model and no scaling for any corner, so the three SPEF files
# carry the same resistance and capacitance, and the corners differ only in their cell libraries.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)

# functional mode, without the port drivers
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name brenta_era_$corner -cell_name brenta_era $::env(VIEW_LIB)
