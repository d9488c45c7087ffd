#!/usr/bin/env tclsh

set stack_top M7
set stack_top_index 7
set upper_pattern {^(M(8|9|[1-9][0-9]+)|V(7|8|9|[1-9][0-9]+)|Pad)$}
set upper_words {\m(M(8|9|[1-9][0-9]+)|V(7|8|9|[1-9][0-9]+)|Pad)\M}

# GDS layer numbers of V7, M8, V8, M9 and V9 in the kit's layer map
set upper_gds {75 80 85 90 95}

# kit files that the copy rewrites or checks
set tech_lef lef/asap7_tech_1x_201209.lef
set kit_files [list $tech_lef setRC.tcl openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp \
    rcx_patterns.rules config.mk]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc is_upper {name} {
    regexp $::upper_pattern $name
}

proc strip_comment {line} {
    regsub {#.*$} $line {} line
    return $line
}

# lef blocks

proc lef_blocks {lines} {
    set blocks {}
    set open_kind {}
    set index 0
    foreach line $lines {
        set bare [strip_comment $line]
        if {$open_kind eq {}} {
            if {[string first ";" $bare] < 0 && [regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $bare -> kind name]} {
                set open_kind $kind
                set open_name $name
                set open_start $index
                set open_type {}
                set open_refs {}
                set open_resistance 0
            }
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $bare -> name] && $name eq $open_name} {
            lappend blocks [dict create kind $open_kind name $open_name start $open_start end $index \
                type $open_type refs $open_refs resistance $open_resistance]
            set open_kind {}
        } elseif {$open_kind eq "LAYER" && $open_type eq {} && [regexp {^\s*TYPE\s+(\S+)\s*;} $bare -> type]} {
            set open_type $type
        } elseif {$open_kind eq "LAYER" && [regexp {^\s*RESISTANCE\s} $bare]} {
            set open_resistance 1
        } elseif {$open_kind ne "LAYER" && [regexp {^\s*LAYER\s+(\S+)\s*;} $bare -> name]} {
            lappend open_refs $name
        }
        incr index
    }
    if {$open_kind ne {}} {
        error "LEF block $open_kind $open_name has no END"
    }
    return $blocks
}

proc layers_above_top {blocks} {
    set above {}
    set seen_top 0
    foreach block $blocks {
        if {[dict get $block kind] ne "LAYER"} {
            continue
        }
        if {$seen_top} {
            lappend above [dict get $block name]
        } elseif {[dict get $block name] eq $::stack_top} {
            set seen_top 1
        }
    }
    if {!$seen_top} {
        error "the LEF has no layer $::stack_top"
    }
    return $above
}

proc strip_lef {text removed_layers} {
    set lines [split $text "\n"]
    set drop {}
    set removed {}
    foreach block [lef_blocks $lines] {
        set names [list [dict get $block name]]
        if {[dict get $block kind] ne "LAYER"} {
            set names [dict get $block refs]
        }
        foreach name $names {
            if {$name in $removed_layers} {
                lappend removed "[dict get $block kind] [dict get $block name]"
                for {set i [dict get $block start]} {$i <= [dict get $block end]} {incr i} {
                    dict set drop $i 1
                }
                break
            }
        }
    }
    set kept {}
    set index 0
    foreach line $lines {
        if {![dict exists $drop $index]} {
            lappend kept $line
        }
        incr index
    }
    return [list [join $kept "\n"] $removed]
}

# rc settings, tracks and layer maps

proc strip_lines {text pattern removed_layers} {
    set kept {}
    set removed {}
    foreach line [split $text "\n"] {
        if {[regexp $pattern [strip_comment $line] -> name] && $name in $removed_layers} {
            lappend removed [string trim $line]
            continue
        }
        lappend kept $line
    }
    return [list [join $kept "\n"] $removed]
}

proc strip_set_rc {text removed_layers} {
    strip_lines $text {^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)} $removed_layers
}

proc strip_tracks {text removed_layers} {
    strip_lines $text {^\s*make_tracks\s+(\S+)} $removed_layers
}

proc map_name_upper {entry removed_layers} {
    regexp {^'?\s*([^ .:']+)} $entry -> name
    expr {$name in $removed_layers}
}

proc strip_lyt {text removed_layers} {
    set removed {}
    set result {}
    set position 0
    foreach {whole inner} [regexp -all -inline -indices {layer_map\(([^)]*)\)} $text] {
        append result [string range $text $position [expr {[lindex $inner 0] - 1}]]
        set entries {}
        foreach entry [split [string range $text {*}$inner] ";"] {
            if {$entry ne {} && [map_name_upper $entry $removed_layers]} {
                lappend removed "map $entry"
            } else {
                lappend entries $entry
            }
        }
        append result [join $entries ";"]
        set position [expr {[lindex $inner 1] + 1}]
    }
    append result [string range $text $position end]

    set kept {}
    foreach line [split $result "\n"] {
        set drop 0
        if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
            foreach name [split $layers ","] {
                if {$name in $removed_layers} {
                    set drop 1
                }
            }
        } elseif {[regexp {<symbols>([^=]+)=} $line -> name] && $name in $removed_layers} {
            set drop 1
        }
        if {$drop} {
            lappend removed [string trim $line]
        } else {
            lappend kept $line
        }
    }
    return [list [join $kept "\n"] $removed]
}

proc lyp_block_upper {block} {
    if {[regexp {<source>(\d+)/} $block -> number] && $number in $::upper_gds} {
        return 1
    }
    if {[regexp {<name>([^<]*)</name>} $block -> name]} {
        foreach word $name {
            if {[is_upper $word]} {
                return 1
            }
        }
    }
    return 0
}

proc strip_lyp {text removed_layers} {
    set removed {}
    set result {}
    set position 0
    foreach span [regexp -all -inline -indices {<properties>.*?</properties>} $text] {
        lassign $span first last
        set block [string range $text $first $last]
        set before [string range $text $position [expr {$first - 1}]]
        if {[lyp_block_upper $block]} {
            regexp {<name>([^<]*)</name>} $block -> name
            lappend removed "layer [string trim $name]"
            regsub {\n[ \t]*$} $before {} before
            append result $before
        } else {
            append result $before $block
        }
        set position [expr {$last + 1}]
    }
    append result [string range $text $position end]
    return [list $result $removed]
}

# via resistance

# setRC.tcl gives each via layer's resistance in the kit's Liberty unit, kilo-ohms per cut.
proc via_resistances {text} {
    set values {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_layer_rc\s+.*-via\s+(\S+)\s+.*-resistance\s+(\S+)} [strip_comment $line] -> name value]} {
            dict set values $name [expr {$value * 1000.0}]
        }
    }
    return $values
}

proc add_cut_resistance {text resistances} {
    set lines [split $text "\n"]
    set added {}
    foreach block [lreverse [lef_blocks $lines]] {
        set name [dict get $block name]
        if {[dict get $block kind] ne "LAYER" || [dict get $block type] ne "CUT" || [dict get $block resistance]
                || ![dict exists $resistances $name]} {
            continue
        }
        set ohms [format %g [dict get $resistances $name]]
        set lines [linsert $lines [dict get $block end] "  RESISTANCE $ohms ;"]
        lappend added "LAYER $name RESISTANCE $ohms"
    }
    return [list [join $lines "\n"] [lreverse $added]]
}

# platform config

proc strip_config {text removed_layers} {
    set removed {}
    set kept {}
    foreach line [split $text "\n"] {
        set bare [strip_comment $line]
        if {[regexp $::upper_words $bare]} {
            if {[regexp {^(\s*(?:export\s+)?\S*ROUTING_LAYER\s*[?:]?=\s*)(\S+)} $bare -> assignment name] \
                    && $name in $removed_layers} {
                lappend removed [string trim $line]
                set line "$assignment$::stack_top"
            } else {
                error "config.mk names a layer above $::stack_top in a line this script does not rewrite: $line"
            }
        }
        lappend kept $line
    }
    return [list [join $kept "\n"] $removed]
}

# checks

proc upper_words_in {text {reported {}}} {
    set found {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[dict exists $reported $number]} {
            continue
        }
        foreach word [regexp -all -inline $::upper_words [strip_comment $line]] {
            if {[is_upper $word]} {
                lappend found "line $number names $word"
            }
        }
    }
    return [lsort -unique $found]
}

proc check_lef {text} {
    set findings {}
    set blocks [lef_blocks [split $text "\n"]]
    set defined {}
    set stack {}
    foreach block $blocks {
        if {[dict get $block kind] eq "LAYER"} {
            lappend defined [dict get $block name]
            if {[dict get $block type] in {ROUTING CUT}} {
                lappend stack [dict get $block name] [dict get $block type]
            }
        }
    }
    if {$stack eq {}} {
        return [upper_words_in $text]
    }
    set top_seen 0
    set last_routing {}
    set resistance {}
    foreach block $blocks {
        if {[dict get $block kind] eq "LAYER"} {
            dict set resistance [dict get $block name] [dict get $block resistance]
        }
    }
    foreach {name type} $stack {
        if {$type eq "CUT" && $last_routing ne {} && ![dict get $resistance $name]} {
            lappend findings "CUT layer $name has no RESISTANCE"
        }
        if {$top_seen} {
            lappend findings "$type layer $name above $::stack_top"
        }
        if {$name eq $::stack_top} {
            set top_seen 1
        }
        if {$type eq "ROUTING"} {
            set last_routing $name
        }
    }
    if {!$top_seen} {
        lappend findings "no routing layer $::stack_top"
    }
    if {$last_routing ne $::stack_top} {
        lappend findings "last routing layer is $last_routing"
    }

    set reported {}
    foreach block $blocks {
        set flagged 0
        if {[dict get $block kind] eq "LAYER"} {
            set flagged [is_upper [dict get $block name]]
        } else {
            foreach name [dict get $block refs] {
                if {[is_upper $name] || $name ni $defined} {
                    lappend findings "[dict get $block kind] [dict get $block name] names $name"
                    set flagged 1
                }
            }
        }
        if {$flagged} {
            for {set line [dict get $block start]} {$line <= [dict get $block end]} {incr line} {
                dict set reported [expr {$line + 1}] 1
            }
        }
    }
    lappend findings {*}[upper_words_in $text $reported]
    return $findings
}

proc check_named_lines {text pattern what} {
    set findings {}
    set has_top 0
    foreach line [split $text "\n"] {
        if {[regexp $pattern [strip_comment $line] -> name]} {
            if {[is_upper $name]} {
                lappend findings "$what $name"
            }
            if {$name eq $::stack_top} {
                set has_top 1
            }
        }
    }
    if {!$has_top} {
        lappend findings "no $what $::stack_top"
    }
    return $findings
}

proc check_set_rc {text} {
    set findings [check_named_lines $text {^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)} "set_layer_rc on"]
    lappend findings {*}[upper_words_in $text]
    return $findings
}

proc check_tracks {text} {
    set findings [check_named_lines $text {^\s*make_tracks\s+(\S+)} "tracks on"]
    lappend findings {*}[upper_words_in $text]
    return $findings
}

proc check_lyt {text} {
    set findings {}
    set names {}
    foreach {whole inner} [regexp -all -inline {layer_map\(([^)]*)\)} $text] {
        foreach entry [split $inner ";"] {
            if {[regexp {^'?\s*([^ .:']+)\s*:\s*(\d+)/} $entry -> name number]} {
                lappend names $name
                if {[is_upper $name] || $number in $::upper_gds} {
                    lappend findings "layer map entry $entry"
                }
            }
        }
    }
    if {$::stack_top ni $names} {
        lappend findings "layer map has no $::stack_top"
    }
    lappend findings {*}[upper_words_in $text]
    return $findings
}

proc check_lyp {text} {
    set findings {}
    set has_top 0
    foreach block [regexp -all -inline {<properties>.*?</properties>} $text] {
        if {[lyp_block_upper $block]} {
            regexp {<name>([^<]*)</name>} $block -> name
            lappend findings "layer properties [string trim $name]"
        }
        if {[regexp {<source>70/0@} $block]} {
            set has_top 1
        }
    }
    if {!$has_top} {
        lappend findings "no properties for $::stack_top (70/0)"
    }
    return $findings
}

# The rules are the kit's own and go above the stack, but must cover every metal up to its top.
proc check_rcx {text} {
    if {![regexp -line {^LayerCount\s+(\d+)} $text -> count]} {
        return [list "no LayerCount"]
    }
    if {$count < $::stack_top_index} {
        return [list "LayerCount $count is below $::stack_top"]
    }
    set metals [lsort -unique -integer [lmap {line level} [regexp -all -line -inline {^Metal\s+(\d+)} $text] {set level}]]
    set findings {}
    for {set level 1} {$level <= $::stack_top_index} {incr level} {
        if {$level ni $metals} {
            lappend findings "no rules for Metal $level"
        }
    }
    return $findings
}

proc check_config {text} {
    upper_words_in $text
}

proc file_kind {path} {
    set name [file tail $path]
    switch -glob -- $name {
        *.lef     {return lef}
        setRC*.tcl {return rc}
        *track*.tcl {return tracks}
        *.lyt     {return lyt}
        *.lyp     {return lyp}
        *.rules   {return rcx}
        *.map     {return config}
        *.mk      {return config}
    }
    return {}
}

proc check_file {path} {
    if {![file isfile $path]} {
        return [list "missing"]
    }
    set kind [file_kind $path]
    if {$kind eq {}} {
        return [list "no stack check for this kind of file"]
    }
    set text [read_text $path]
    switch -- $kind {
        lef    {return [check_lef $text]}
        rc     {return [check_set_rc $text]}
        tracks {return [check_tracks $text]}
        lyt    {return [check_lyt $text]}
        lyp    {return [check_lyp $text]}
        rcx    {return [check_rcx $text]}
        config {return [check_config $text]}
    }
}

proc platform_files {folder} {
    set files [lmap relative $::kit_files { expr {$relative eq $::tech_lef ? [continue] : "$folder/$relative"} }]
    lappend files {*}[lsort [glob -nocomplain -directory $folder/lef *.lef]]
    lappend files {*}[glob -nocomplain -directory $folder *.map]
    return $files
}

proc check_paths {paths} {
    set files {}
    foreach path $paths {
        if {[file isdirectory $path]} {
            lappend files {*}[platform_files $path]
        } else {
            lappend files $path
        }
    }
    set failures 0
    foreach path $files {
        set findings [check_file $path]
        foreach finding $findings {
            puts "$path: $finding"
        }
        if {[llength $findings] > 0} {
            incr failures
        }
    }
    if {$failures > 0} {
        puts "stack check: $failures of [llength $files] files fail"
        return 1
    }
    puts "stack check: [llength $files] files end at $::stack_top"
    return 0
}

# platform copy

proc apply_strip {folder relative strip argument} {
    set path $folder/$relative
    lassign [$strip [read_text $path] $argument] text removed
    write_text $path $text
    foreach item $removed {
        lappend ::removed_items "$relative: $item"
    }
}

proc build_platform {kit out} {
    set tech_lef $::tech_lef
    set blocks [lef_blocks [split [read_text $kit/$tech_lef] "\n"]]
    set removed_layers [layers_above_top $blocks]
    foreach name $removed_layers {
        if {![is_upper $name]} {
            error "layer $name above $::stack_top is not one this script knows"
        }
    }
    puts "removing layers above $::stack_top: $removed_layers"

    set staging $out.partial
    file delete -force $staging
    file mkdir $staging
    foreach entry [glob -directory $kit -tails *] {
        # The OpenLane set-up is left out. ORFS does not read it, and it names M8 and M9.
        if {$entry ne "openlane"} {
            file copy $kit/$entry $staging/$entry
        }
    }

    set ::removed_items {}
    apply_strip $staging $tech_lef strip_lef $removed_layers
    apply_strip $staging setRC.tcl strip_set_rc $removed_layers
    apply_strip $staging openRoad/make_tracks.tcl strip_tracks $removed_layers
    apply_strip $staging KLayout/asap7.lyt strip_lyt $removed_layers
    apply_strip $staging KLayout/asap7.lyp strip_lyp $removed_layers
    apply_strip $staging config.mk strip_config $removed_layers

    # The extraction rules are kept whole, as sign-off reads them. A copy rewritten to end at M7 raised
    # the extracted capacitance by 7%, and by 9% on clock nets.
    set ::added_items {}
    set resistances [via_resistances [read_text $staging/setRC.tcl]]
    lassign [add_cut_resistance [read_text $staging/$tech_lef] $resistances] text added
    write_text $staging/$tech_lef $text
    foreach item $added {
        lappend ::added_items "$tech_lef: $item"
    }
    write_text $staging/removed.txt "[join $::removed_items \n]\n"
    write_text $staging/added.txt "[join $::added_items \n]\n"
    puts "added [llength $::added_items] items, listed in $out/added.txt"
    puts "removed [llength $::removed_items] items, listed in $out/removed.txt"

    if {[check_paths [list $staging]] != 0} {
        puts "stack_setup: the copy fails its check and is left in $staging"
        return 1
    }
    file delete -force $out
    file rename $staging $out
    return 0
}

proc usage {channel} {
    puts $channel "usage: tclsh stack_setup.tcl --out FOLDER \[--kit FOLDER\]"
    puts $channel "       tclsh stack_setup.tcl --check FILE_OR_FOLDER ..."
    puts $channel ""
    puts $channel "Writes to FOLDER a copy of the ASAP7 platform FOLDER (default \$FLOW_HOME/platforms/asap7) that"
    puts $channel "ends at $::stack_top, and checks it. --check checks platform copies or single files of one."
    puts $channel "Exit status: 0 done or clean, 1 the check fails, 2 a usage or input error."
}

proc fail_usage {message} {
    puts stderr "stack_setup: $message"
    usage stderr
    return 2
}

proc inside {path folder} {
    expr {$path eq $folder || [string first "$folder/" $path] == 0}
}

proc main {arguments} {
    if {[lindex $arguments 0] in {-h --help}} {
        usage stdout
        return 0
    }
    if {[lindex $arguments 0] eq "--check"} {
        set paths [lrange $arguments 1 end]
        if {$paths eq {}} {
            return [fail_usage "--check needs at least one file or folder"]
        }
        return [check_paths $paths]
    }

    set kit {}
    if {[info exists ::env(FLOW_HOME)]} {
        set kit $::env(FLOW_HOME)/platforms/asap7
    }
    set out {}
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments option]
        if {$option ni {--kit --out}} {
            return [fail_usage "unknown argument '$option'"]
        }
        if {[llength $arguments] == 0 || [string match -* [lindex $arguments 0]]} {
            return [fail_usage "$option needs a folder"]
        }
        set arguments [lassign $arguments value]
        set [string range $option 2 end] $value
    }
    if {$out eq {}} {
        return [fail_usage "no output folder, give --out"]
    }
    if {$kit eq {}} {
        return [fail_usage "no kit folder, give --kit or set FLOW_HOME"]
    }

    set kit [file normalize $kit]
    set out [file normalize $out]
    if {![file isdirectory $kit]} {
        puts stderr "stack_setup: the kit folder $kit does not exist"
        return 2
    }
    set missing [lmap relative $::kit_files { expr {[file isfile $kit/$relative] ? [continue] : $relative} }]
    if {$missing ne {}} {
        puts stderr "stack_setup: $kit is not an ASAP7 platform, it lacks [join $missing {, }]"
        return 2
    }
    if {[inside $out $kit] || [inside $kit $out]} {
        puts stderr "stack_setup: the output folder $out overlaps the kit folder $kit"
        return 2
    }
    if {[file exists $out] && ![file isfile $out/removed.txt]
            && (![file isdirectory $out] || [glob -nocomplain -directory $out *] ne {})} {
        puts stderr "stack_setup: $out exists and is no platform copy (it has no removed.txt), so it is left as it is"
        return 2
    }
    return [build_platform $kit $out]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[catch {main $argv} status]} {
        puts stderr "stack_setup: $status"
        exit 2
    }
    exit $status
}
