# removing M8, V7, V8 and M9 alone leaves V9, Pad and vias that name M9, and the kit's cut layers have
# no resistance

lassign $argv kit_lef out_lef
if {$out_lef eq {}} {
    puts stderr "usage: tclsh partial_strip.tcl KIT_TECH.lef OUT.lef"
    exit 2
}
source [file join [file dirname [info script]] .. .. .. scripts stack_setup.tcl]

set lines [split [read_text $kit_lef] "\n"]
set drop {}
foreach block [lef_blocks $lines] {
    if {[dict get $block kind] eq "LAYER" && [dict get $block name] in {M8 V7 V8 M9}} {
        lappend drop [dict get $block start] [dict get $block end]
    }
}
foreach {start end} [lsort -integer -decreasing -stride 2 -index 0 $drop] {
    set lines [lreplace $lines $start $end]
}
file mkdir [file dirname $out_lef]
write_text $out_lef [join $lines "\n"]

set findings [check_file $out_lef]
foreach finding $findings {
    puts "  $finding"
}

set missed {}
foreach expected {
    "CUT layer V9 above M7"
    "ROUTING layer Pad above M7"
    "VIA VIA9Pad names M9"
    "VIARULE Pad_M9 names M9"
    "CUT layer V1 has no RESISTANCE"
} {
    if {$expected ni $findings} {
        lappend missed $expected
    }
}
if {$missed ne {}} {
    puts "FAIL: the check did not report: [join $missed {; }]"
    exit 1
}
puts "PASS: the check rejects the partial strip"
exit 0
