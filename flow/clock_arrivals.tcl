# rising-edge register clock pins of a clock, without clock gates and macros
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the timer's pin of a database pin
proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# early and late arrival of the rising clock edge at each pin at one corner, as a dict of pin to
# a pair of times in ps
proc clock_edges {corner pins} {
  set times [dict create]
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock edge reaches [get_full_name $pin] at the $corner corner"
    }
    dict set times $pin [list $early $late]
  }
  return $times
}

# late arrival alone
proc clock_arrivals {corner pins} {
  return [dict map {pin times} [clock_edges $corner $pins] {lindex $times 1}]
}

# corner, pin, early and late arrival in ps, one line each
proc write_clock_arrivals {file_name corners pins} {
  set file [open $file_name w]
  puts $file "corner\tpin\tearly_ps\tlate_ps"
  foreach corner $corners {
    dict for {pin times} [clock_edges $corner $pins] {
      puts $file "$corner\t[get_full_name $pin]\t[join $times \t]"
    }
  }
  close $file
}

# the three lines that the make flow reads after a step
proc write_timing_summary {file_name} {
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
  set count 0
  regexp {(\d+) unconstrained endpoints} $unconstrained -> count
  set file [open $file_name w]
  puts $file [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
  puts $file [format "hold_slack_ps %.1f" [sta::worst_slack -min]]
  puts $file "unconstrained_endpoints $count"
  close $file
}
