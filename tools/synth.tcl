set options [dict create -channels 64 -threads 4 -defines {}]
foreach {name value} $argv {
    if {$name ni {-design -sdc -platform -out -channels -threads -defines}} {
        error "synth.tcl: unknown option $name"
    }
    dict set options $name $value
}
foreach name {-design -sdc -platform -out} {
    if {![dict exists $options $name]} {
        error "synth.tcl: $name is required"
    }
}
set platform [dict get $options -platform]
set out [dict get $options -out]
file mkdir $out

# design.json
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*(\"\[^\"\]*\"|\\\[\[^\\\]\]*\\\])" $text -> value]} {
        return {}
    }
    set strings {}
    foreach {whole string} [regexp -all -inline {"([^"]*)"} $value] {
        lappend strings $string
    }
    return $strings
}

set channel [open [dict get $options -design] r]
set json [string trim [read $channel]]
close $channel

# keys of nested objects (the bench has files too) are cut away before the lookup
set top_level [string range $json 1 end-1]
while {[regsub -all {\{[^{}]*\}} $top_level null top_level]} {}
set top [json_strings $top_level top]
set rtl_files [json_strings $top_level files]
set include_dirs [json_strings $top_level inc]
if {$top eq {} || $rtl_files eq {}} {
    error "synth.tcl: [dict get $options -design] names no top or no files"
}

# libraries: LVT at the slow corner, RVT only for the cells that the RTL and SDC name
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one $group $flavour SS library in $lib_dir, found [llength $found]"
        }
        read_liberty $found
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# only flops that have a scan twin (DFFHQNx1..x3 -> SDFHx1..x3), no cell the flow bars
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
    ICG*
}

set_thread_count [dict get $options -threads]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top -parameter CHANNELS=[dict get $options -channels]]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
foreach define [dict get $options -defines] {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$rtl_files

set sdc_options {}
if {[file isdirectory /opt/signoff]} {
    lappend sdc_options -read_dir /opt/signoff
}
read_sdc {*}$sdc_options [dict get $options -sdc]

# clock gates stay as written: an always-enabled one would otherwise be removed
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {$clock_gates eq {}} {
    error "synth.tcl: the design has no clock gate cell"
}
set_dont_touch $clock_gates
puts "synth.tcl: [llength $clock_gates] clock gates kept"

file delete -force $out/stages
synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cell_usage.rpt
report_checks -path_count 20 > $out/synth_checks.rpt
report_check_types -violators > $out/synth_check_types.rpt

# cell count by class
proc cell_class {cell master} {
    if {[get_property $cell is_macro] || [string match fake* $master]} {
        return macros
    }
    if {[string match ICG* $master]} {
        return clock_gates
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        return flops
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return buffers
    }
    return logic
}

set classes {flops clock_gates logic buffers macros}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}
set flavours {}
set flop_masters {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set class [cell_class $cell $master]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
    if {$class eq "flops"} {
        dict incr flop_masters $master
    }
}

set report [open $out/cell_count.rpt w]
puts $report [format "%-12s %10s %14s" class instances "area (um2)"]
set total_count 0
set total_area 0.0
foreach class $classes {
    puts $report [format "%-12s %10d %14.1f" $class [dict get $count $class] [dict get $area $class]]
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
puts $report [format "%-12s %10d %14.1f" total $total_count $total_area]
puts $report ""
puts $report "standard cells by threshold flavour"
foreach flavour [lsort [dict keys $flavours]] {
    puts $report [format "  %-6s %10d" $flavour [dict get $flavours $flavour]]
}
puts $report ""
puts $report "flop masters"
foreach master [lsort [dict keys $flop_masters]] {
    puts $report [format "  %-24s %8d" $master [dict get $flop_masters $master]]
}
close $report

set bad_flops {}
foreach master [dict keys $flop_masters] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_L$} $master]} {
        lappend bad_flops $master
    }
}
if {$bad_flops ne {}} {
    error "synth.tcl: flops without a scan twin in the netlist: $bad_flops"
}

write_netlist -flat $out/$top.v
