# worst setup and hold slack, pins over the slew limit on data and on clock nets, and the worst
# slew, at each corner
proc timing_figures {corners} {
  set block [ord::get_db_block]
  set figures [dict create]
  foreach corner $corners {
    with_output_to_variable slews {report_check_types -max_slew -violators -corner $corner}
    set data 0
    set clock 0
    set worst 0.0
    foreach {-> pin slew} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $slews] {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock
      } else {
        incr data
      }
      set worst [expr {max($worst, $slew)}]
    }
    dict set figures $corner [dict create setup_slack_ps [sta::worst_slack -max -corner $corner] \
      hold_slack_ps [sta::worst_slack -min -corner $corner] data_pins_over_slew $data \
      clock_pins_over_slew $clock worst_slew_ps $worst]
  }
  return $figures
}

# place and master of every cell but fill and taps
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# registers and clock gates
proc sequential_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

# cells added, resized, moved and removed since a record of placed_cells, and their share of the cells
proc changes {block start} {
  set now [placed_cells $block]
  set added {}
  set resized {}
  set moved {}
  dict for {cell place} $now {
    if {![dict exists $start $cell]} {
      lappend added $cell
      continue
    }
    set before [dict get $start $cell]
    if {[lindex $before 0] ne [lindex $place 0]} {
      lappend resized $cell
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
      lappend moved $cell
    }
  }
  set removed {}
  foreach cell [dict keys $start] {
    if {![dict exists $now $cell]} {
      lappend removed $cell
    }
  }
  set share [expr {100.0 * ([llength $added] + [llength $resized] + [llength $moved]) / [dict size $now]}]
  return [dict create added $added resized $resized moved $moved removed $removed cells [dict size $now] share $share]
}

# signal nets that the router's report names
proc violation_nets {block report} {
  set nets [dict create]
  if {[file exists $report]} {
    set file [open $report]
    foreach {-> net_name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$block findNet [string map {\\ {}} $net_name]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    close $file
  }
  return $nets
}

proc router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
  }
  return $count
}

# cells that drive a clock pin over a slew at one corner
proc clock_pin_drivers {limit corner} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  with_output_to_variable slews {report_check_types -max_slew -violators -corner $corner}
  set_max_transition $::max_transition [current_design]
  set drivers [dict create]
  foreach {-> pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slews] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  return [dict values $drivers]
}
