set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# libraries
# The LVT files come first because the first library sets the units (ps, fF), and the
# fakeram views, which count in ns and pF, come last.
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Flops come from LVT alone. Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred,
# so that the scan swap finds an SDF cell for every register. The asynchronous-clear flop stays
# for the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_dont_use {DFFH*_ASAP7_75t_R DFFL*_ASAP7_75t_R DFFH*_ASAP7_75t_SL DFFL*_ASAP7_75t_SL}
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL*}

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
foreach dir $::env(RTL_INCLUDES) {
    lappend rtl_options -include $dir
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design

# The clock gates are instantiated through their wrapper and must reach layout as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset synchronizers' test-mode bypasses are instantiated kit cells. Kept whole, test_mode low blocks the
# reset input at them, where a merged gate can keep a second path from the input.
set bypasses [get_cells -hierarchical -filter "ref_name == AO21x1_ASAP7_75t_R"]
if {[llength $bypasses] != 4} {
    puts stderr "synth: [llength $bypasses] reset bypass cells, expected 4"
    exit 1
}
set_dont_touch $bypasses

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Port budgets count from the registers' mean clock arrival, so the clocks are taken as ideal here
# rather than with an estimated tree that ports would lose. A late derate 5% over the layout's
# leaves room for what placement and the tree take.
set_clock_latency 0 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/electrical.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 20000 -format end > $out_dir/endpoints.txt

# slow registers
# The worst endpoint of each register of the RTL, its indexes folded, with the number of its failing bits.
set file [open $out_dir/endpoints.txt]
set worst {}
set failing {}
foreach line [split [read $file] \n] {
    if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
    regsub {(\$_[A-Z0-9_]+_)?/[A-Z]+$} $end {} register
    regsub -all {\[[0-9]+\]} $register {[*]} register
    if {![dict exists $worst $register]} {
        dict set worst $register [list $slack $end $start]
        dict set failing $register 0
    }
    if {$slack < 0} {
        dict incr failing $register
    }
}
close $file
set report [open $out_dir/slow_registers.txt w]
puts $report [format "%9s %6s  %-44s %s" slack_ps bits register "worst endpoint, from"]
foreach register [lrange [dict keys $worst] 0 19] {
    lassign [dict get $worst $register] slack end start
    puts $report [format "%9.1f %6d  %-44s %s, from %s" $slack [dict get $failing $register] $register $end $start]
}
close $report

# cell classes
set classes {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    switch -glob -- $master {
        fakeram* { set class macro }
        ICG* { set class clock_gate }
        DFFASR* { set class synchronizer_flop }
        DFF* - SDF* { set class flop }
        TIE* { set class tie }
        BUF* - HB* - INV* { set class buffer_inverter }
        default { set class logic }
    }
    dict incr classes $class.count
    dict set classes $class.area [expr {[dict exists $classes $class.area] ? [dict get $classes $class.area] + $area : $area}]
}
set report [open $out_dir/cell_classes.txt w]
puts $report [format "%-18s %8s %12s" class cells area_um2]
set total_count 0
set total_area 0.0
foreach class {flop synchronizer_flop clock_gate logic buffer_inverter tie macro} {
    if {![dict exists $classes $class.count]} continue
    set count [dict get $classes $class.count]
    set area [dict get $classes $class.area]
    puts $report [format "%-18s %8d %12.1f" $class $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-18s %8d %12.1f" total $total_count $total_area]
close $report
