set corners {slow fast}
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] port_repairs.tcl]
source [file join [file dirname [info script]] fill.tcl]

set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set period 714.0

set extract_options {}
set repair_setup_options {}
set repair_hold_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/route.tcl
}

# overflow of a congestion report in tracks, the most on one gcell edge, and a map of it in 20 um
# squares (north up, digits 1 to 9 for up to 9 tracks, # for more)
proc congestion_map {report map_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin 20.0
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die dx] / double($dbu) / $bin))}]
  set rows [expr {int(ceil([$die dy] / double($dbu) / $bin))}]
  set overflow [dict create]
  set total 0
  set most 0
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {-> excess x y} [regexp -all -inline {congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\)} $text] {
      dict incr overflow [expr {int($x / $bin)}],[expr {int($y / $bin)}] $excess
      incr total $excess
      set most [expr {max($most, $excess)}]
    }
  }
  set map [open $map_file w]
  puts $map "global route overflow $total tracks over [dict size $overflow] squares of $bin um, at most $most on one gcell edge"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set value [expr {[dict exists $overflow $column,$row] ? [dict get $overflow $column,$row] : 0}]
      append line [expr {$value == 0 ? "." : $value > 9 ? "#" : $value}]
    }
    puts $map $line
  }
  close $map
  return [list $total $most]
}

# layers
# Signals use M2 to M7: M1 holds the cells' pins and rails, and the router still reaches them
# there. The upper clock levels and the trunk take M6 and M7. M2 keeps a quarter of its capacity
# back for pin access and the layers above it a tenth. With a quarter everywhere, the first route
# overflowed by 22,900 tracks, all horizontal, along the top of the lane band under the posterior
# tier and across its middle. With M4 and M6 eased alone, the clock tree's gates and the hold
# buffers brought 1,600 tracks of overflow back, half of it vertical, in the same band. Every
# edge over the reserve still had free tracks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.1

# global route
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
lassign [congestion_map $reports/congestion.rpt $reports/congestion_map.rpt] overflow most
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
puts [format "global route: overflow %d tracks, setup %.1f ps, hold %.1f ps" $overflow $setup [sta::worst_slack -min]]

# repair on the global routes, only where they lost what placement had
if {$setup < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_slews 17
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  # Hold buffers come last and drove long wires at up to 208 ps in run r13, so slew is repaired
  # once more behind them.
  repair_slews 17
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  lassign [congestion_map $reports/congestion.rpt $reports/congestion_map.rpt] overflow most
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  puts [format "global route after repair: overflow %d tracks, setup %.1f ps, hold %.1f ps" \
    $overflow $setup [sta::worst_slack -min]]
}
report_checks -path_delay max -group_path_count 30 -format summary > $reports/global_route_paths.rpt
report_tns

# Detailed routing takes 20 minutes, so it starts only on a global route whose gcell edges
# exceed the reserve by one track at most, which the router takes from the reserve, and within a
# third of a period of setup. A wider miss needs a new placement or RTL, which routing can't give.
# With ROUTE_GATE set to report, the misses are written down and routing goes on.
set misses {}
if {$most > 1} {
  lappend misses "global routing leaves $overflow tracks of overflow, up to $most on one gcell edge (map in $reports/congestion_map.rpt)"
}
if {$setup < -$period / 3} {
  lappend misses [format "setup misses by %.1f ps on the global routes (paths in %s)" $setup $reports/global_route_paths.rpt]
}
set file [open $reports/route_gate.txt w]
puts $file [expr {[llength $misses] ? [join $misses \n] : "passed"}]
close $file
if {[llength $misses] && !([info exists ::env(ROUTE_GATE)] && $::env(ROUTE_GATE) eq "report")} {
  write_db $::env(OUT)_global.odb
  error [join $misses "; "]
}

# antennas
# The kit's LEF has no antenna rules and no diode cell, so the check finds nothing. It stays in
# case a later kit brings rules.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas
}

# fill, then detailed route
filler_placement $fill_masters
global_connect
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "detailed route: $violations violations"

# repair on the routed wires
# Routed and extracted, run r19 had 18 pins over the slew limit (up to 176 ps, on detours around
# the crowded top of the band), setup at -5.5 ps on det_llr_data into the gather, and a RECTONLY
# fault on a jog of the trunk, none of which the global routes showed. Each round repairs on the
# extracted wires with every unchanged cell locked, and routes the changed and faulty nets again.
# A second round runs only for what the first left.
# B0 keeps this clock tree and allows 90 ps at its pins. The tree's estimates bound them at 70 ps, but
# routed, a BUFx8 of the SRAM branch that drives 150 um read 94.0 ps (first trial of run r23), so a
# driver of a clock pin over 80 ps at the slow corner takes the next size. Sign-off read B0's clock pins
# of run r22 up to 3.9 ps above the flow's own reading, and the 80 ps leave room for that.
set clock_slew 80.0
set clock_sizes [lmap size {4 6f 8 12f 16f 24} {format BUFx%s_ASAP7_75t_SL $size}]
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
  foreach corner $corners {
    write_spef $reports/route_$corner.spef
    read_spef -corner $corner $reports/route_$corner.spef
    file delete $reports/route_$corner.spef
  }
  set figures [timing_figures $corners]
  set bare [llength [bare_ports $block]]
  set free_slews [test_mode_slews $corners]
  set clock_drivers [clock_pin_drivers $clock_slew slow]
  puts "routed, round $round: $violations router violations, $figures, $bare bare ports, $free_slews pins over the slew limit with test_mode free, [llength $clock_drivers] clock drivers over $clock_slew ps"
  set misses [expr {$violations + $bare + $free_slews + [llength $clock_drivers]}]
  dict for {corner values} $figures {
    if {[dict get $values setup_slack_ps] < 0 || [dict get $values hold_slack_ps] < 0 ||
        [dict get $values data_pins_over_slew] + [dict get $values clock_pins_over_slew] > 0} {
      incr misses
    }
  }
  if {!$misses} {
    break
  }

  remove_fillers
  set round_start [placed_cells $block]
  global_route -start_incremental
  foreach inst $clock_drivers {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      replace_cell [$inst getName] [lindex $clock_sizes $size+1]
    }
  }
  buffer_bare_ports $block
  repair_slews 17
  if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0 {*}$repair_setup_options
  }
  repair_timing -hold -hold_margin 5 {*}$repair_hold_options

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

  set round_changes [changes $block $round_start]
  set round_nets [violation_nets $block $reports/drc.rpt]
  foreach cell [concat [dict get $round_changes added] [dict get $round_changes resized] [dict get $round_changes moved]] {
    foreach pin [[$block findInst $cell] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_nets [$net getName] $net
      }
    }
  }
  dict for {net_name net} $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "routed, round %d: %d added, %d resized, %d moved; %d nets routed again" $round \
    [llength [dict get $round_changes added]] [llength [dict get $round_changes resized]] \
    [llength [dict get $round_changes moved]] [dict size $round_nets]]
  filler_placement $fill_masters
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set violations [router_violations $reports/drc.rpt]
}
puts "detailed route after repair: $violations violations"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fill_masters $::env(OUT).v

# timing on the extracted wires
# The extracted parasitics reach timing only once read back, one file a corner; without that this
# report repeated the global routes' estimate (run r18).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
foreach corner $corners {
  write_spef $reports/route_$corner.spef
  read_spef -corner $corner $reports/route_$corner.spef
  file delete $reports/route_$corner.spef
}
report_design_area
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 30 -format summary > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 30 -format summary > $reports/hold_$corner.rpt
}
report_tns
report_tns -min
write_timing_summary $reports/timing.txt
set file [open $reports/timing.txt a]
puts $file "router_violations $violations"
puts $file "clock_drivers_over_${clock_slew}ps [llength [clock_pin_drivers $clock_slew slow]]"
close $file
