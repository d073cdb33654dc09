proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# the flops of chain i, from scan_in[i] to scan_out[i], through buffer trees
proc scan_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set queue [list $net]
    set next ""
    while {[llength $queue] && $next eq ""} {
      set queue [lassign $queue current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return $flops
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        set gate [expr {[$inst getName] eq "scan_out_gate_$index" && [[$iterm getMTerm] getName] eq "A"}]
        if {($gate || [regexp {^(BUF|INV|CKINV|HB)} $master_name]) && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return {}
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return {}
}
