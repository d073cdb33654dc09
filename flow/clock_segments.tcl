set corners {slow fast}
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set ::scan_enable_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# parasitics: extracted where the step wrote them, else estimated from placement or global routes
source [file join [file dirname [info script]] parasitics.tcl]
if {[info exists ::env(SPEF_BASE)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_BASE)_$corner.spef
  }
  set source extracted
} else {
  estimate_parasitics -placement
  set source placement
}
set_propagated_clock [all_clocks]

# Insertion is judged without the OCV derates, as the limit of 380 ps is set.
unset_timing_derate

# the clock path of a sink as the list of instances from the pin to the sink's driver
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        break
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set path [linsert $path 0 $driver]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      error "[$driver getName]/$input is not connected"
    }
  }
  return $path
}

proc arrival {corner inst pin} {
  global arrival_cache
  set key "$corner [$inst getName]/$pin"
  if {![info exists arrival_cache($key)]} {
    set arrival_cache($key) [dict get [clock_arrivals $corner [list [get_pins [$inst getName]/$pin]]] \
      [get_pins [$inst getName]/$pin]]
  }
  return $arrival_cache($key)
}

# sinks: register clock pins and the SRAM clock pins
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks [$inst findITerm clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin [$inst findITerm CLK]
    if {[clock_root $pin] eq "clk"} {
      lappend sinks $pin
    }
  }
}

# segments of each sink: pin to the tap output, tap to the clock gate's input, the gate, behind the
# gate; sinks without a gate have the whole way from the tap behind it
set file [open $reports/clock_segments.tsv w]
puts $file "corner\tsink\tgate\tlevels_to_gate\tlevels_behind\ttap_ps\tto_gate_ps\tgate_ps\tbehind_ps\ttotal_ps"
set tap [$block findInst clk_tap]
foreach corner $corners {
  set tap_time [arrival $corner $tap Y]
  foreach sink $sinks {
    set path [clock_path $sink]
    set position [lsearch -exact $path $tap]
    if {$position < 0} {
      error "[[$sink getInst] getName] is not under clk_tap"
    }
    set below [lrange $path [expr {$position + 1}] end]
    set gate ""
    set gate_index -1
    for {set i 0} {$i < [llength $below]} {incr i} {
      if {[string match ICG* [[[lindex $below $i] getMaster] getName]]} {
        set gate [lindex $below $i]
        set gate_index $i
      }
    }
    set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    set total [dict get [clock_arrivals $corner [list [get_pins $sink_name]]] [get_pins $sink_name]]
    if {$gate eq ""} {
      set gate_name -
      set to_gate 0.0
      set through 0.0
      set levels_to_gate 0
      set behind [expr {$total - $tap_time}]
      set levels_behind [llength $below]
    } else {
      set gate_name [$gate getName]
      set gate_in [arrival $corner $gate CLK]
      set gate_out [arrival $corner $gate GCLK]
      set to_gate [expr {$gate_in - $tap_time}]
      set through [expr {$gate_out - $gate_in}]
      set behind [expr {$total - $gate_out}]
      set levels_to_gate $gate_index
      set levels_behind [expr {[llength $below] - $gate_index - 1}]
    }
    puts $file [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner $sink_name $gate_name \
      $levels_to_gate $levels_behind $tap_time $to_gate $through $behind $total]
  }
}
close $file

# trunk stages from the pin
set file [open $reports/clock_trunk.tsv w]
puts $file "corner\tstage\toutput_ps"
foreach corner $corners {
  foreach inst [clock_path [$tap findITerm Y]] {
    puts $file "$corner\t[$inst getName]\t[format %.1f [arrival $corner $inst Y]]"
  }
}
close $file
# clock pins over 85 ps, so that the B0 limit of 90 ps holds on A0's tree, which B0 may not change
set_max_transition 85 -clock_path [get_clocks clk]
set file [open $reports/clock_slews.tsv w]
puts $file "corner\tpins_over_85ps\tworst_ps\tworst_pin"
foreach corner $corners {
  with_output_to_variable slews {report_check_types -max_slew -violators -corner $corner}
  set worst 0.0
  set worst_pin -
  set count 0
  foreach {-> pin slew} [regexp -all -line -inline {^(\S+)\s+85\.00\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $slews] {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    incr count
  }
  puts $file "$corner\t$count\t$worst\t$worst_pin"
}
close $file
puts "clock segments: [llength $sinks] sinks, parasitics $source"
