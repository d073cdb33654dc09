package require json

lassign $argv out_dir threads
set file [open design.json]
set design [json::json2dict [read $file]]
close $file
set bench [dict get $design bench]
if {$bench in {{} null}} {
    puts stderr "bench: design.json has no bench"
    exit 1
}

proc field {dict key} {
    if {[dict exists $dict $key] && [dict get $dict $key] ne "null"} {
        return [dict get $dict $key]
    }
    return {}
}

# build
set top [dict get $bench top]
set options [list --binary --timing -Wno-fatal -j $threads --top-module $top -Mdir $out_dir/obj]
foreach dir [concat [field $design inc] [field $bench inc]] {
    lappend options +incdir+$dir
}
foreach define [concat [field $design defines] [field $bench defines]] {
    lappend options -D$define
}
if {[field $bench timescale] ne ""} {
    lappend options --timescale [dict get $bench timescale]
}

# Kit cells that the RTL instantiates take the project's own models in sim/, which sign-off
# supplies by itself.
set files [concat [dict get $design files] [dict get $bench files]]
foreach model [lsort [glob -nocomplain sim/*_ASAP7_*.v]] {
    if {$model ni $files} {
        lappend files $model
    }
}

file delete -force $out_dir
file mkdir $out_dir
if {[catch {exec poppy verilate {*}$options {*}$files >& $out_dir/build.log} message]} {
    puts stderr "bench: the build failed, see $out_dir/build.log"
    exit 1
}

# runs
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL, as in sign-off. The
# simulator's own closing report (lines that begin with "- ") does not count as the last line.
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set failed 0
foreach plusargs [field $bench plusargs] {
    set name [string map {+ "" " " , / _} $plusargs]
    set log $out_dir/$name.log
    set start [clock milliseconds]
    set code [catch {exec timeout 300 $out_dir/obj/V$top {*}$plusargs +period_ns=$period >& $log}]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set file [open $log]
    set lines [lmap line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string match "- *" $line]} continue
        set line
    }]
    close $file
    set verdict PASS
    if {$code || [lsearch -glob $lines "*BENCH FAIL*"] >= 0 || [lindex $lines end] ne "BENCH PASS"} {
        set verdict FAIL
        incr failed
    }
    puts [format "%-4s %-40s %6.1f s  %s" $verdict $name $seconds $log]
}
exit [expr {$failed > 0}]
