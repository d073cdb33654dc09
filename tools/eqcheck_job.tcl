array set option $argv
foreach key {-design -netlist -dir -hints -threads -clocks -constants -libs} {
    if {![info exists option($key)]} {
        puts stderr "eqcheck_job: $key is missing"
        exit 1
    }
}
set design $option(-design)
set eq_dir [file normalize $option(-dir)]
set work_dir [file dirname $eq_dir]

proc below_work {path} {
    set path [file normalize $path]
    set prefix "$::work_dir/"
    if {[string first $prefix $path] != 0} {
        puts stderr "eqcheck_job: $path does not lie below $::work_dir"
        exit 1
    }
    return [string range $path [string length $prefix] end]
}

# netlist without scan_out
set file [open $option(-netlist)]
set text [read $file]
close $file
set header_end [string first ";" $text [string first "module $design" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set removed [regsub {,\s*scan_out\M} $header {} header]
incr removed [regsub {\(\s*scan_out\s*,} $header {(} header]
set declared [regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $body {wire \1scan_out;} body]
if {$removed != 1 || $declared != 1} {
    puts stderr "eqcheck_job: no single scan_out output port in $option(-netlist)"
    exit 1
}
set netlist $eq_dir/netlist/$design.v
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts -nonewline $file "$header$body"
close $file

# physical cells that no Liberty describes
set ignored {}
foreach pattern {TAPCELL FILLER DECAP} {
    if {[regexp "\\n\\s*${pattern}\[A-Za-z0-9_\]*\\s" $body]} {
        lappend ignored "'${pattern}*'"
    }
}

# An x of the reference must stay free unless the findings show x, undriven nets or case pragmas,
# where any value may pass.
set golden_x free
set findings $eq_dir/reference/findings.txt
if {[file exists $findings]} {
    set file [open $findings]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $file
}

set reference [below_work $eq_dir/reference/$design.v]
set boxes "$reference.boxes"
set job [open $eq_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$reference', '$boxes'\]"
puts $job "  - \['[below_work $netlist]', '$boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib $option(-libs) { string cat ' [file normalize $lib] ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $option(-clocks) {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {[join [lmap {port value} $option(-constants) { string cat $port ": " $value }] {, }]}"
if {[llength $ignored]} {
    puts $job "ignored_cells: \[[join $ignored {, }]\]"
}
puts $job "hints: \['[below_work $option(-hints)]'\]"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '[below_work $eq_dir/report.json]'"
puts $job "log_file: '[below_work $eq_dir/eqcheck.log]'"
close $job
