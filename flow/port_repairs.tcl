# repairs and readings of the ports and of the nets that the constraints hold constant

# slew and load repair, the test_mode net included
# The constraints hold test_mode, so repair and the slew report pass over its net, but sign-off judges
# slew on every net: it read 333 ps on that net's way to a reset bypass at the east edge of A0 r19,
# where the flow had read no pin over the limit.
proc repair_slews {margin} {
  repair_design -slew_margin $margin
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports test_mode]
}

# pins over the slew limit with test_mode free, at all corners
proc test_mode_slews {corners} {
  unset_case_analysis [get_ports test_mode]
  set count 0
  foreach corner $corners {
    with_output_to_variable slews {report_check_types -max_slew -violators -corner $corner}
    incr count [llength [regexp -all -line -inline {\(VIOLATED\)} $slews]]
  }
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

# signal ports whose net reaches a cell other than a buffer or inverter
# Sign-off wants a buffer at every port that switches. test_mode is constant in both modes.
proc bare_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "test_mode"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# a buffer beside the pin of each bare port, which takes over all that the port drove or drives it
proc buffer_bare_ports {block} {
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach bterm [bare_ports $block] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
  }
  return $buffers
}

# one line for the report of a step
proc port_figures {block corners} {
  set bare [lmap bterm [bare_ports $block] {$bterm getName}]
  return "[llength $bare] bare ports [lrange $bare 0 9], [test_mode_slews $corners] pins over the slew limit with test_mode free"
}
