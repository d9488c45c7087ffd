# bad invocations end with status 2 and touch nothing; a good one writes a checked copy anywhere

lassign $argv kit work
if {$work eq {}} {
    puts stderr "usage: tclsh arguments.tcl KIT_FOLDER WORK_FOLDER"
    exit 2
}
set script [file normalize [file join [file dirname [info script]] .. .. .. scripts stack_setup.tcl]]
set work [file normalize $work]
file delete -force $work
file mkdir $work/foreign
set keep [open $work/foreign/notes.txt w]
puts $keep "not a platform"
close $keep

proc run {arguments} {
    set status 0
    if {[catch {exec tclsh $::script {*}$arguments 2>@1} output options]} {
        set status [lindex [dict get $options -errorcode] 2]
    }
    list $status $output
}

set failures 0
foreach {arguments expected} [list \
    {} "no output folder" \
    [list --kit $kit] "no output folder" \
    [list --out] "--out needs a folder" \
    [list --out $work/copy --kit] "--kit needs a folder" \
    [list --out $work/copy --top M6] "unknown argument" \
    [list --kit $work/none --out $work/copy] "does not exist" \
    [list --kit $work/foreign --out $work/copy] "is not an ASAP7 platform" \
    [list --kit $kit --out $kit/copy] "overlaps the kit folder" \
    [list --kit $kit --out $work/foreign] "is no platform copy" \
    {--check} "needs at least one file"] {
    lassign [run $arguments] status output
    if {$status != 2 || [string first $expected $output] < 0} {
        puts "FAIL: '$arguments' gave status $status, expected 2 and '$expected':\n$output"
        incr failures
    }
}
if {![file isfile $work/foreign/notes.txt] || [file exists $work/copy]} {
    puts "FAIL: a refused invocation changed $work"
    incr failures
}

lassign [run [list --kit $kit --out $work/copy]] status output
if {$status != 0 || ![file isfile $work/copy/removed.txt]} {
    puts "FAIL: the copy into $work/copy gave status $status:\n$output"
    incr failures
}
lassign [run [list --check $work/copy]] status output
if {$status != 0} {
    puts "FAIL: the copy in $work/copy fails its check:\n$output"
    incr failures
}

if {$failures > 0} {
    exit 1
}
puts "PASS: bad invocations are refused, and a copy into a new folder passes its check"
exit 0
