set corners {slow fast}
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] port_repairs.tcl]
source [file join [file dirname [info script]] fill.tcl]

set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set name $::env(DESIGN_NAME)
set final [file join $::env(DESIGN_DIR) final]
file mkdir $final

set extract_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/finish.tcl
}

# netlist without the fill, which has no logic
write_verilog -remove_cells $fill_masters $final/$name.v

# The routing step has filled the rows, so this finds a gap only where a cell has moved since.
filler_placement $fill_masters
global_connect

# final checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# final views, written before extraction, which drops the router's patches
write_db $final/$name.odb
write_def $final/$name.def
foreach suffix {odb def v} {
  file link -hard $::env(OUT).$suffix $final/$name.$suffix
}

# GDS in KLayout, with the SRAMs as empty abstracts
set platform_dir $::env(PLATFORM_DIR)
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
  lappend lefs $platform_dir/lef/$ram.lef
}
set layouts [lmap vt {R L SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
  -rd tech=$platform_dir/KLayout/asap7.lyt -rd def_file=$final/$name.def -rd lefs=[join $lefs] \
  -rd gds=[join $layouts] -rd top=$name -rd empty=fakeram.* -rd out=$final/$name.gds \
  >@ stdout 2>@ stderr

# parasitics and timing by corner
# The kit's extraction rules hold one model, so both corners' files come from it. Each corner
# still reads its own, as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
foreach corner $corners {
  write_spef $final/${name}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $final/${name}_$corner.spef
}
report_design_area
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 30 -format summary > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 30 -format summary > $reports/hold_$corner.rpt
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_latency > $reports/clock_latency.rpt
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [timer_pin [$inst findITerm clk]]
  }
}
write_clock_arrivals $reports/clock_arrivals.tsv $corners [concat [register_clock_pins clk] $sram_pins]
write_timing_summary $reports/timing.txt
set file [open $reports/timing.txt a]
puts $file "bare_ports [llength [bare_ports $block]]"
puts $file "test_mode_free_slew_pins [test_mode_slews $corners]"
close $file

# size of the B0 change: ends within 10 ps of hold, and nets over 90 ps of slew
set hold_ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10.0]
set_max_transition 90 [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators}
set_max_transition 120 [current_design]
set slow_nets {}
foreach {-> pin} [regexp -all -line -inline {^(\S+)\s+90\.00\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slews] {
  # a port over the limit is reported by its own name, and its net carries the same one
  set objects [get_pins -quiet $pin]
  if {![llength $objects]} {
    set objects [get_ports -quiet $pin]
  }
  if {[llength $objects]} {
    lappend slow_nets [get_full_name [get_nets -of_objects $objects]]
  }
}
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr instances
  }
}
set file [open $reports/b0_estimate.txt w]
puts $file "instances $instances"
puts $file "hold_endpoints_under_10ps [llength $hold_ends]"
puts $file "nets_over_90ps_slew [llength [lsort -unique $slow_nets]]"
close $file

