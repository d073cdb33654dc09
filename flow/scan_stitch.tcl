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

  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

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
