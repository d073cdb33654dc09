set corners {slow fast}
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] port_repairs.tcl]

set ::scan_enable_free 1
source $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

set tree_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/cts.tcl
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the row and site nearest to a point, as {x y orientation} in database units
proc legal_spot {x y} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 4 * $site_width)}]
    set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site_width * $site_width}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

proc place_new {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [legal_spot $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM clock pins leave the clock until the register tree stands
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "[$inst getName] is clocked by [[$pin getNet] getName], not clk"
    }
    $pin disconnect
    lappend macro_pins $pin
  }
}

# trunk path
# clk climbs the prior ring channel from its pin, turns east at the foot of the lane band, where the
# south tier below leaves M6 free, and rises to the tap at the mean place of the registers, where
# the tree starts. Run through the middle of the band, the trunk met the most crowded rows of the die.
set clock_net [$block findNet clk]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set ring_top [$core yMin]
set ring_east [$core xMin]
set band_top [$core yMax]
set south_top [$core yMin]
# Only the macros count: the units' standard cells stand anywhere, and with them the band's
# south-west corner came out between 153 and 229 um from run to run.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob [$inst getName] {
    u_prior* {
      set ring_top [expr {max($ring_top, [[$inst getBBox] yMax])}]
      set ring_east [expr {max($ring_east, [[$inst getBBox] xMax])}]
    }
    u_posterior* {set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]}
    u_operand* - u_message* {set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]}
  }
}
set sinks {}
foreach pin [$clock_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend sinks $pin
  }
}
set sum_x 0
set sum_y 0
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
}
set tap_x [expr {$sum_x / $registers}]
set row_margin [expr {round(10.0 * $dbu)}]
set tap_y [expr {min(max($sum_y / $registers, $ring_top + $row_margin), $band_top - $row_margin)}]

# SLVT buffers at the pin, at the top of the climb, in the ring's middle channel, east of the ring,
# below the tap and at the tap. SLVT took 10 ps off the trunk of LVT on the tree's estimates. With no buffer below the tap, the stage into it ran 230 um and
# reached the tap at 142 ps of slew (run r13), and with none at the top of the climb the stage from
# the pin to the corner ran 248 um and reached 134 ps at sign-off (run r18), both over the 120 ps
# limit.
set corner_y [expr {$south_top + round(2.0 * $dbu)}]
# The stage across the ring takes a buffer in the ring's middle channel: over 200 um it reached
# clk_trunk_2 at 117 ps of slew on the tree's estimates, over the 85 ps that B0 needs.
set edges {}
foreach inst [$block getInsts] {
  if {[string match u_prior* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set middle_x [expr {($pin_x + $ring_east) / 2}]
set ring_x ""
set east_edge [$core xMin]
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge west east
  if {$west - $east_edge > round(10.0 * $dbu)} {
    set center [expr {($west + $east_edge) / 2}]
    if {$ring_x eq "" || abs($center - $middle_x) < abs($ring_x - $middle_x)} {
      set ring_x $center
    }
  }
  set east_edge [expr {max($east_edge, $east)}]
}
if {$ring_x eq ""} {
  error "no channel in the prior ring for the trunk"
}
# The buffer east of the ring stands halfway from the ring channel to the tap's column, so that the
# stages on either side of it are alike, and at least 5 um clear of the ring.
set corner_x [expr {max($ring_east + round(5.0 * $dbu), ($ring_x + $tap_x) / 2)}]
set stops [list [list $pin_x [$core yMin] clk_trunk_0] [list $pin_x $corner_y clk_trunk_1] \
  [list $ring_x $corner_y clk_trunk_ring] [list $corner_x $corner_y clk_trunk_2] \
  [list $tap_x $corner_y clk_trunk_3] [list $tap_x $tap_y clk_tap]]
set trunk_master BUFx16f_ASAP7_75t_SL
set net $clock_net
set trunk_nets {}
foreach stop $stops {
  lassign $stop x y name
  set buffer [place_new $trunk_master $name $x $y]
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $net
  lappend trunk_nets $net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
set tap_net $net
foreach pin $sinks {
  $pin disconnect
  $pin connect $tap_net
}
puts [format "trunk: %d buffers from (%.1f, %.1f) by (%.1f, %.1f) to the tap at (%.1f, %.1f) um" \
  [llength $stops] [microns $pin_x] [microns [$core yMin]] [microns $corner_x] [microns $corner_y] \
  [microns $tap_x] [microns $tap_y]]

# The trunk routes on M6 and M7 at 0.288 um, the third width of their tables, with twice the spacing.
# Drawn at the least width, its stages took 57 to 91 ps after extraction, and at 0.16 um 33 to 56 ps
# (run r20). Upper tree levels route on M6 and M7 too.
create_ndr -name clock_trunk -width {M6:M7 0.288} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[llength [info procs hold_trunk_layers]]} {
  hold_trunk_layers [lmap net $trunk_nets {$net getName}]
}
set_routing_layers -signal M2-M7 -clock M6-M7

# wide clock gates toward the tap
# A gate whose registers spread over more than 100 um moves halfway from their mean place to the
# tap, so that its tree starts near the middle. With every gate where the placer had left it the
# trees came out 28 to 60 ps later, and with the wide gates packed around the tap their enables
# and tree roots overflowed the global routes there. Local gates stay beside their registers and
# enable logic, because at the tap the gates of the output port lost up to 160 ps on their enables.
set gates {}
set moved 0
foreach pin [$tap_net getITerms] {
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  lappend gates $gate
  set west [$core xMax]
  set east [$core xMin]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$east - $west > round(100.0 * $dbu)} {
    lassign [legal_spot [expr {($tap_x + $sum_x / $count) / 2}] [expr {($tap_y + $sum_y / $count) / 2}]] x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "clock gates: $moved of [llength $gates] moved toward the tap"

# trees behind every clock gate and apb_clk's small tree first, then the tree under the tap
# The tree under the tap then sees the gated delays and balances the free registers against
# them. Behind a clock gate a net gets a tree only when it is listed.
set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
# SLVT tree buffers: with LVT the tree under the tap took about 260 ps in seven levels, which with
# the trunk put the latest sink 60 ps over the 380 ps insertion limit
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Clock pins within 70 ps at the slow corner on the tree's estimates, so that B0, which keeps this tree,
# meets its 90 ps once routed. With the libraries' limit alone, leaf buffers' inputs reached 103.5 ps
# on the estimates, and with 80 ps, routed, sign-off read up to 95.0 ps on run r22.
set_max_transition 70 -clock_path [get_clocks clk]
clock_tree_synthesis -clk_nets [join [concat $gated_nets apb_clk] " "] -buf_list $tree_buffers \
  -root_buf $trunk_master -sink_clustering_enable -balance_levels {*}$tree_options
clock_tree_synthesis -clk_nets [$tap_net getName] -buf_list $tree_buffers \
  -root_buf $trunk_master -sink_clustering_enable -balance_levels {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# The SRAM clock pins hang on a branch of their own from the tap, which the tree builder fills in
# and delay cells at its root then hold back until the earliest SRAM lands just inside the skew
# window ahead of the latest register at both corners. The earlier edge covers part of the SRAMs'
# 50 ps input hold. The advance is least at the fast corner, where hold is shortest, so hold
# repair counts only on that share. The branch shares the whole trunk with the registers, because
# the estimates take the trunk at the least width and its wide wires come out faster once routed.
set skew_limit 60.0
# The SRAMs aim 20 ps inside the window. With 3 ps they came out 64.5 ps ahead of the latest register
# once routed (run r13), over the 60 ps limit.
set guard 20.0
set sram_net [odb::dbNet_create $block clk_sram_net]
$sram_net setSigType CLOCK
set branch [$block findInst clk_tap]
set trunk_end [[$branch findITerm Y] getNet]
lassign [$branch getLocation] branch_x branch_y
set sram_root [place_new BUFx12f_ASAP7_75t_L clk_sram_root $branch_x [expr {$branch_y + round(3.0 * $dbu)}]]
[$sram_root findITerm A] connect $trunk_end
[$sram_root findITerm Y] connect $sram_net
foreach pin $macro_pins {
  $pin connect $sram_net
}
clock_tree_synthesis -clk_nets [$sram_net getName] -buf_list $tree_buffers \
  -root_buf $trunk_master -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# start of the window at each corner
set sram_pins [lmap pin $macro_pins {timer_pin $pin}]
set register_pins [register_clock_pins clk]
set window [dict create]
foreach corner $corners {
  set latest [tcl::mathfunc::max {*}[dict values [clock_arrivals $corner $register_pins]]]
  dict set window $corner [expr {$latest - $skew_limit + $guard}]
}

# how far the earliest SRAM lies inside the window at the worse corner (negative: outside)
proc window_margin {window pins} {
  set margin ""
  dict for {corner start} $window {
    set value [expr {[tcl::mathfunc::min {*}[dict values [clock_arrivals $corner $pins]]] - $start}]
    set margin [expr {$margin eq "" ? $value : min($margin, $value)}]
  }
  return $margin
}

# delay cells ahead of the branch, one at a time
# Each takes the cell that leaves the SRAMs earliest inside the window, or else the one that comes
# nearest to it.
set delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set margin [window_margin $window $sram_pins]
set delays 0
puts [format "SRAM clocks: %.1f ps inside the window" $margin]
while {$margin < 0 && $delays < 12} {
  set input [$sram_root findITerm A]
  set net [odb::dbNet_create $block clk_sram_delay_${delays}_net]
  $net setSigType CLOCK
  set delay [place_new [lindex $delay_cells 0] clk_sram_delay_$delays \
    [expr {$branch_x - round((2 + 1.5 * $delays) * $dbu)}] [expr {$branch_y + round(3.0 * $dbu)}]]
  $input disconnect
  [$delay findITerm A] connect $trunk_end
  [$delay findITerm Y] connect $net
  $input connect $net
  set best ""
  foreach cell $delay_cells {
    $delay swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set value [window_margin $window $sram_pins]
    if {$best eq "" || ($value >= 0 && ($margin < 0 || $value < $margin)) || ($value < 0 && $margin < 0 && $value > $margin)} {
      set best $cell
      set margin $value
    }
  }
  $delay swapMaster [$db findMaster $best]
  estimate_parasitics -placement
  set sram_root $delay
  incr delays
  puts [format "SRAM clocks after %d delay cells (last %s): %.1f ps inside the window" $delays $best $margin]
}

# Repair would resize or remove buffers that were put in by hand.
set_dont_touch [get_cells {clk_trunk_* clk_tap clk_sram_root clk_sram_delay_*}]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# scan chains in clock order
# Each chain keeps its flops and ports, but its flops are stitched anew leaf by leaf of the clock
# tree, the leaves in the order they had along the chain. A shift path inside a leaf sees almost
# no skew. In placement order 14,500 shift ends between leaves up to 50 ps apart missed hold and
# took 22,000 hold buffers.
source [file join [file dirname [info script]] scan_trace.tcl]
set hops 0
for {set index 0} {$index < 32} {incr index} {
  set flops [scan_chain $block $index]
  if {![llength $flops]} {
    error "scan chain $index does not trace from scan_in to scan_out"
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set leaves [dict create]
  set i 0
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $i $inst]
    incr i
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend keyed [list $mean [lmap member $members {lindex $member 1}]]
  }
  set ordered [concat {*}[lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]]
  if {[regexp {sync\.meta} [[lindex $ordered end] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  set net $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  set end_pin [[$block findInst scan_out_gate_$index] findITerm A]
  if {[$end_pin getNet] ne $net} {
    $end_pin disconnect
    $end_pin connect $net
  }
  incr hops [expr {[dict size $leaves] - 1}]
}

# buffers that the new order left without loads
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "scan chains: $hops shift paths between clock leaves, $removed idle buffers removed"

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(SDC_FUNC)
estimate_parasitics -placement

# repair at both corners
# Slew is repaired to about 100 ps against the limit of 120 and hold to 5 ps over the constraints'
# uncertainty, so that the tighter slew limit and the doubled hold uncertainty of the B0 ECO touch
# few instances.
repair_slews 17
repair_timing -setup
repair_slews 17
repair_timing -hold -hold_margin 5

# The trunk buffers were put where the trunk needs them, off the site grid; the legalizer moves them
# onto the nearest free sites, a few microns at most.
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [$inst getName] eq "clk_tap"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# reports
estimate_parasitics -placement
report_design_area
report_clock_latency > $reports/clock_latency.rpt
report_cts -out_file $reports/cts.rpt
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format summary > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format summary > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
write_clock_arrivals $reports/clock_arrivals.tsv $corners [concat [register_clock_pins clk] $sram_pins]
write_timing_summary $reports/timing.txt
