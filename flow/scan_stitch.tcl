source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
# Chain 31 holds the apb_clk registers and chains 0 to 30 the clk registers, as the constraints assume.
set apb_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    apb_clk {lappend apb_flops $inst}
    clk {lappend clk_flops $inst}
    default {error "scan flop [$inst getName] is clocked from '$root'"}
  }
}

# serpentine order over vertical strips, so that each chain keeps to a slice of the die above its pins
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set strip [expr {round(10.8 * $dbu)}]

# The second stage of a synchronizer may end a chain, the first (meta) may not: it would hand
# scan_out a value that can still be settling.
proc stitch {block index flops} {
  global chain_lengths
  set last [lindex $flops end]
  if {[regexp {sync\.meta} [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out is the chain's end gated by test_mode, so that it is low in the functional mode as
  # the RTL has it. Ungated, 12 outputs stayed unknown after reset, where chains end on registers
  # without a reset value (four-state simulation of A0 r20).
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  set out_net [odb::dbNet_create $block "scan_out_gate_${index}_net"]
  [$gate findITerm Y] connect $out_net
  $port connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  dict set chain_lengths $index [llength $flops]
}

set chain_lengths [dict create]
stitch $block 31 [serpentine $apb_flops $strip]
set ordered [serpentine $clk_flops $strip]
set chains 31
set count [llength $ordered]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  stitch $block $chain [lrange $ordered $first $last]
}
puts "scan stitch: [llength $clk_flops] clk flops in 31 chains, [llength $apb_flops] apb_clk flops in chain 31"

# stitch report, read by the scan shift simulation
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tflops\tclock"
for {set chain 0} {$chain <= $chains} {incr chain} {
  puts $report "$chain\t[dict get $chain_lengths $chain]\t[expr {$chain == 31 ? "apb_clk" : "clk"}]"
}
close $report
