set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
if {[file exists $::env(IN).odb]} {
  read_db $::env(IN).odb
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
    read_lef $platform_dir/lef/$ram.lef
  }
  read_def $::env(IN).def
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "utilization keepouts pins macros layers scan"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization: cells, taps and macros over the core, fill left out, and the floorplan's own setting
if {"utilization" in $groups} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100 * $area / $core_area}]
  puts [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
  if {$utilization < 54.0 || $utilization > 64.0} {
    fail [format "utilization %.1f%% is outside 54 to 64%% (56%% at the floorplan, repair and taps on top)" $utilization]
  }
  # the outline fixed at the freeze (plan, section Floorplan)
  set die [$block getDieArea]
  foreach {what box width height} [list core $core 504.576 332.64 die $die 513.216 341.28] {
    if {abs([um [$box dx]] - $width) > 0.001 || abs([um [$box dy]] - $height) > 0.001} {
      fail [format "the %s is %.3f x %.3f um, not the fixed %.3f x %.3f um" $what [um [$box dx]] [um [$box dy]] $width $height]
    }
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {$aspect < 1.4 || $aspect > 1.6} {
    fail [format "core aspect %.2f is not about 3:2" $aspect]
  }
}

# keep-outs: no row inside a macro's halo, and a soft blockage and 12 um before every pin edge
if {"keepouts" in $groups} {
  set halo_x [expr {round(2.0 * $dbu)}]
  set halo_y [expr {round(1.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keepout]} {
        fail "row [$row getName] lies in the halo of [$inst getName]"
        break
      }
    }

    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set side [expr {$pins_east ? 1 : -1}]
    set probe [odb::Rect]
    set x [expr {$edge + $side * round(5.0 * $dbu)}]
    $probe init [expr {min($edge, $x)}] [$box yMin] [expr {max($edge, $x)}] [$box yMax]
    set blocked 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] && [overlaps [$blockage getBBox] $probe]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "pin edge of [$inst getName] has no soft blockage over its channel"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      set gap [expr {$pins_east ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
      if {$other ne $inst && $gap >= 0 && $gap < round(12.0 * $dbu)
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        fail [format "channel before the pins of %s is %.2f um wide" [$inst getName] [um $gap]]
      }
    }
  }
}

# pins by side and layer
if {"pins" in $groups} {
  set sides {
    det_* west M4
    dec_* east M4
    apb_* north M5
    scan_* south M5
    test_mode south M5
    clk south M5
    rst_n south M5
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side layer} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        set expected_layer $layer
        break
      }
    }
    if {$expected eq ""} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
          : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
        set layer [[$box getTechLayer] getName]
        if {$found ne $expected || $layer ne $expected_layer} {
          fail "pin $name is on the $found side on $layer, not on the $expected side on $expected_layer"
        }
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      fail "pin $name has no shape"
    }
  }

  # clk enters at the southwest corner
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  if {[um [expr {[$clock_box xMin] - [$die xMin]}]] > 60.0} {
    fail [format "clk is %.1f um from the southwest corner" [um [expr {[$clock_box xMin] - [$die xMin]}]]]
  }
}

# macros: legal orientation (pins on a vertical edge for M4), site and M4 grid, inside the core
if {"macros" in $groups} {
  if {[llength $macros] != 46} {
    fail "[llength $macros] macros, not 46"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "[$inst getName] stands in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % round(0.054 * $dbu) || [$box yMin] % round(0.048 * $dbu)} {
      fail "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is off the site or M4 grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] is not inside the core"
    }
  }
}

# routing layers: signals on M1 to M7 in the flow and in the layout
if {"layers" in $groups} {
  foreach script [glob $flow_dir/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
      if {![regexp {^M\d-M[1-7]$} $range]} {
        fail "[file tail $script] routes signals on $range"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getShapes] {
      if {[regexp {^M([89])$} [[$shape getTechLayer] getName]]} {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan: every flop a scan flop but the reset synchronizers, and 32 stitched chains
if {"scan" in $groups} {
  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      incr scan_flops
    } elseif {[string match DFF* $master_name]} {
      lappend plain_flops $inst
    }
  }
  puts "scan flops $scan_flops, other flops [llength $plain_flops]"
  foreach inst $plain_flops {
    if {![string match DFFASR* [[$inst getMaster] getName]]} {
      fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
  }
  # two stages in each of the two synchronizers, and the two port copies of the clk reset
  if {[llength $plain_flops] > 6} {
    fail "[llength $plain_flops] flops with asynchronous reset, more than the synchronizers and port copies hold"
  }

  source $flow_dir/scan_trace.tcl
  set chains 0
  for {set i 0} {$i < 32} {incr i} {
    set flops [scan_chain $block $i]
    if {![llength $flops]} {
      fail "scan_in\[$i\] does not reach scan_out\[$i\] through scan flops"
      continue
    }
    incr chains
    set roots [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
    if {[llength $roots] != 1} {
      fail "chain $i mixes clocks $roots"
    }
    if {[regexp {sync\.meta} [[lindex $flops end] getName]]} {
      fail "chain $i ends on the first stage of a synchronizer, [[lindex $flops end] getName]"
    }
    puts "chain $i: [llength $flops] flops on $roots"
  }
  if {$chains != 32} {
    fail "$chains scan chains, not 32"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed ([join $groups {, }])"
