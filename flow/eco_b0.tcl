set corners {slow fast}
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] port_repairs.tcl]
source [file join [file dirname [info script]] fill.tcl]

# B0 constraints: hold uncertainty 10 ps and max transition 90 ps
set ::REVISION B0
set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set name [file tail $::env(OUT)]
set final [file dirname $::env(OUT)]
file mkdir $final
set change_limit_pct 3.0

set hold_options {}
set setup_options {}
set extract_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/eco_b0.tcl
}

# A0 parasitics, extracted by its finish step
foreach corner $corners {
  read_spef -corner $corner $::env(IN)_$corner.spef
}

# The bar counts a resized cell that also moved twice, as sign-off's goal does.
proc check_changes {changes flops start_flops limit} {
  set counts [lmap key {added resized moved removed} {llength [dict get $changes $key]}]
  puts [format "changes against A0: %d added, %d resized, %d moved, %d removed of %d cells, %.2f%%" \
    {*}$counts [dict get $changes cells] [dict get $changes share]]
  if {$flops > $start_flops} {
    error "the ECO added [expr {$flops - $start_flops}] registers or clock gates"
  }
  if {[dict get $changes share] > $limit} {
    error [format "the ECO changed %.2f%% of the cells, over the bar of %.1f%%" [dict get $changes share] $limit]
  }
}

set start [placed_cells $block]
set start_flops [sequential_count $block]
set before [timing_figures $corners]
set setup_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]
dict for {corner figures} $before {
  puts "A0 at the B0 limits, $corner: $figures"
}

# hold margin into the SRAMs
# Sign-off read hold into the SRAMs up to 8.5 ps below this step's reading on B0 of run r18
# (u_message.sign_write_data[76] into sign macro 4, +4.5 ps here and -4.0 ps there), so the repair
# holds the ends at the SRAMs 10 ps above the B0 limit. The margin is taken off for the final reading.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [timer_pin [$inst findITerm clk]]
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] $macro_clock_pins
puts "hold at the SRAMs with the margin: [format %.1f [sta::worst_slack -min]] ps worst over all ends"

# Rounds of repair and routing, the first on A0's parasitics and each later one on those of the
# round before, because detours in the congested top of the lane band gave some new buffers
# 100 to 200 ps of slew once routed. A later round also reroutes the nets that the router's
# report names, which the last round's route may have crowded. With the port buffers, three rounds
# ended at -8.6 ps on a posterior write-data path that the third round's routes had lengthened.
set rounds 5
set nets [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  remove_fillers
  set round_start [placed_cells $block]

  # repair on the global routes
  global_route -start_incremental

  # buffers at bare ports
  # A0's flow buffers every port, but a repair may leave a port reaching logic again; on B0 of r20,
  # dec_data[0] and dec_data[2] did. Each such port gets a buffer beside its pin in every round.
  puts "port buffers: [llength [buffer_bare_ports $block]]"

  # Sign-off's extraction read up to 13% more slew than this step's on a few long nets (B0 of r24:
  # load_slew211004/A at 91.8 ps there and 84.9 ps here), so slew is repaired to 12% inside the limit.
  repair_slews 12
  repair_timing -hold -hold_margin 2 {*}$hold_options

  # Setup repair aims at zero slack, which closes A0's last misses (one path at -2.2 ps in run r18)
  # as well as any loss from the repairs above.
  if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_last_gasp {*}$setup_options
  }

  # legalize new and resized cells around the others
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $round_start $cell]} {
      set unchanged [expr {[lindex [dict get $round_start $cell] 0] eq [[$inst getMaster] getName]}]
    } else {
      set unchanged [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}}]
    }
    if {$unchanged} {
      dict set statuses $cell [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {cell status} $statuses {
    [$block findInst $cell] setPlacementStatus $status
  }
  check_placement
  check_changes [changes $block $start] [sequential_count $block] $start_flops $change_limit_pct

  # wires of the nets whose pins changed in this round
  set round_changes [changes $block $round_start]
  set round_nets [dict create]
  foreach cell [concat [dict get $round_changes added] [dict get $round_changes resized] [dict get $round_changes moved]] {
    foreach pin [[$block findInst $cell] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_nets [$net getName] $net
      }
    }
  }
  if {$round > 1} {
    set round_nets [dict merge $round_nets [violation_nets $block $reports/drc.rpt]]
  }
  set destroyed 0
  dict for {net_name net} $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set nets [dict merge $nets $round_nets]
  puts "round $round: [dict size $round_nets] nets rewired, $destroyed of them still had wires"

  # fill, as in the routing step, then route
  filler_placement $fill_masters
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set violations [router_violations $reports/drc.rpt]

  # timing on the extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
  foreach corner $corners {
    write_spef $final/${name}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $final/${name}_$corner.spef
  }
  set after [timing_figures $corners]
  set free_slews [test_mode_slews $corners]
  set bare [llength [bare_ports $block]]
  puts "round $round: $violations router violations, $after, $free_slews pins over the slew limit with test_mode free, $bare bare ports"

  set misses [expr {$free_slews > 0 || $bare > 0}]
  dict for {corner figures} $after {
    if {[dict get $figures hold_slack_ps] < 0 || [dict get $figures data_pins_over_slew] > 0} {
      incr misses
    }
  }
  if {!$misses && [sta::worst_slack -max] >= 0.0} {
    break
  }
}

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $final/$name.odb
write_def $final/$name.def
write_verilog -remove_cells $fill_masters $final/$name.v

# GDS in KLayout, with the SRAMs as empty abstracts, as in the finish step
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

# parasitics and timing by corner, with the fill in place, at the B0 limit
unset_clock_uncertainty -hold $macro_clock_pins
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
  report_checks -corner $corner -path_delay min -group_path_count 30 -format summary > $reports/hold_$corner.rpt
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -violators > $reports/limits_test_mode_free.rpt
set_case_analysis 0 [get_ports test_mode]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [timer_pin [$inst findITerm clk]]
  }
}
write_clock_arrivals $reports/clock_arrivals.tsv $corners [concat [register_clock_pins clk] $sram_pins]
write_timing_summary $reports/timing.txt
set file [open $reports/timing.txt a]
puts $file "router_violations $violations"
puts $file "bare_ports [llength [bare_ports $block]]"
puts $file "test_mode_free_slew_pins [test_mode_slews $corners]"
close $file

# what changed, and the timing before and after
set after [timing_figures $corners]
set changes [changes $block $start]
set file [open $reports/eco.txt w]
foreach key {added resized moved removed} {
  puts $file "cells_$key [llength [dict get $changes $key]]"
}
puts $file "cells [dict get $changes cells]"
puts $file [format "changed_pct %.2f" [dict get $changes share]]
puts $file "registers_and_clock_gates [sequential_count $block] (A0 $start_flops)"
puts $file "rounds [expr {min($round, $rounds)}]"
puts $file "nets_rewired [dict size $nets]"
puts $file "router_violations $violations"
puts $file [format "setup_tns_ps A0 %.1f B0 %.1f" $tns_before [sta::total_negative_slack -max]]
puts $file "corner figure A0 B0"
foreach corner $corners {
  dict for {figure value} [dict get $before $corner] {
    puts $file [format "%s %s %.1f %.1f" $corner $figure $value [dict get $after $corner $figure]]
  }
}
close $file
foreach key {added resized moved} {
  set file [open $reports/cells_$key.txt w]
  puts $file [join [dict get $changes $key] \n]
  close $file
}
check_changes $changes [sequential_count $block] $start_flops $change_limit_pct
