source [file join [file dirname [info script]] port_sites.tcl]
port_site_record

