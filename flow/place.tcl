source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] port_repairs.tcl]

# scan_en stays free, so that shift paths are timed and repaired in functional mode
set ::scan_enable_free 1
source $::env(SDC_FUNC)

# The scan enable reaches every flop and clock gate and switches only in shift mode at 10 ns, where
# sign-off times it. Timed against 714 ps it took 1.7 ns from one edge pin and drove the placement,
# so it gets four cycles here and its tree is built by the design rules.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/place.tcl
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the band and the middle channel, which splits the crossbar
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set north_left [$core xMax]
set north_right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch -glob [$inst getName] {
    u_posterior* {
      set north_left [expr {min($north_left, [$box xMin])}]
      set north_right [expr {max($north_right, [$box xMax])}]
      set band_top [expr {min($band_top, [$box yMin])}]
    }
    u_operand* {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
}
set middle [expr {($north_left + $north_right) / 2}]

# output port register beside the dec_* pins
# dec_ready enables all 129 bits of the port register within its 355 ps budget, which the register
# missed by 59 ps where the placer had left it between the ring and the pins (run r17). The register
# and its valid flag keep to a strip along the east edge level with the pins; other cells may share it.
set dec_bottom [$core yMax]
set dec_top [$core yMin]
foreach bterm [$block getBTerms] {
  if {[string match dec_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dec_bottom [expr {min($dec_bottom, [$box yMin])}]
    set dec_top [expr {max($dec_top, [$box yMax])}]
  }
}
set region [odb::dbRegion_create $block output_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - round(30.0 * $dbu)}] [expr {$dec_bottom - round(10.0 * $dbu)}] \
  [$core xMax] [expr {$dec_top + round(10.0 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_output\.(beat\\?\[|dec_valid)} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members < 130} {
  error "the output port region holds $members registers, expected 130"
}

# The kit's HB cells are hold buffers, slow on purpose, and timing-driven placement and setup
# repair took them as plain buffers: run r22 placed 5,514 of them and missed the placement bar by
# 31 ps on a path through one at 172 ps of slew. Hold repair after the clock tree reads the
# libraries afresh and keeps them.
set_dont_use [get_lib_cells HB*]

# global placement, then scan chains by location
global_placement -timing_driven -routability_driven -density 0.55
source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers
# Sign-off wants a buffer at every port that switches (16 ports of A0 r19 reached logic without one).
# They go in ahead of repair, so that repair sizes them and times the paths behind them.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# repair and legalization
# Slew is repaired to about 100 ps against the limit of 120, so that the tighter B0 limit costs few cells.
estimate_parasitics -placement
repair_slews 15
repair_timing -setup
detailed_placement
improve_placement
check_placement

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# timing and area
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary > $reports/paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/paths.rpt
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set file [open $reports/unconstrained.rpt]
set unconstrained 0
regexp {(\d+) unconstrained endpoints} [read $file] -> unconstrained
close $file
set timing [open $reports/timing.txt w]
puts $timing [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $timing [format "hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $timing "unconstrained_endpoints $unconstrained"
close $timing

# static drop at 3 mW a macro and the logic's slow-corner power, fed over the top straps at 0.7 V
report_power > $reports/power.rpt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type FULL
analyze_power_grid -net VSS -source_type FULL
check_power_grid -net VDD
check_power_grid -net VSS

# wires across the middle of the lane band against its horizontal tracks
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
    }
    if {[$box xMin] + [$box xMax] < 2 * $middle} {incr west} else {incr east}
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] xMin] < $middle} {incr west} else {incr east}
  }
  if {$west && $east} {
    incr crossing
  }
}
set cut_report [open $reports/middle_cut.rpt w]
puts $cut_report [format "middle x %.2f um, band %.2f to %.2f um, signal nets across %d" \
  [expr {$middle / double($dbu)}] [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] $crossing]
foreach layer {M2 M4 M6} {
  set in_band 0
  set whole 0
  foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
    incr whole
    if {$y >= $band_bottom && $y <= $band_top} {
      incr in_band
    }
  }
  puts $cut_report [format "%s horizontal tracks: %d in the band, %d over the die" $layer $in_band $whole]
}
close $cut_report

# congestion estimate, and a map of its overflow in 20 um squares (north up, digits 1 to 9 for up to
# 9 tracks, # for more)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

set bin 20.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$die dy] / double($dbu) / $bin))}]
set overflow [dict create]
set total 0
set file [open $reports/congestion.rpt]
set text [read $file]
close $file
foreach {-> excess x y} [regexp -all -inline {congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\)} $text] {
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  dict incr overflow $key $excess
  incr total $excess
}
set map [open $reports/congestion_map.rpt w]
puts $map "global route overflow $total tracks over [dict size $overflow] squares of $bin um"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set value [expr {[dict exists $overflow $column,$row] ? [dict get $overflow $column,$row] : 0}]
    append line [expr {$value == 0 ? "." : $value > 9 ? "#" : $value}]
  }
  puts $map $line
}
close $map

# picture (the router draws none)
exec env QT_QPA_PLATFORM=offscreen IN=$::env(OUT) PICTURE_DIR=$reports PICTURE_NAME=place \
  openroad -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr
