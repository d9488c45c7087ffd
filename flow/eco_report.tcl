source $::env(ECO_SCRIPTS)/eco_timing.tcl

eco_report $::env(ECO_REPORT) $::env(ECO_ROUND)
