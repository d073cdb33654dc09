source [file join [file dirname [info script]] read_libraries.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every edge flop to its scan twin
# Plain flops with only QN (DFFHQN, DFFLQN) keep their polarity. A DFFHQx4 has Q, so its data is
# inverted ahead of the twin and QN then gives the old Q. The reset synchronizers (DFFASRHQN) have no
# scan twin and stay as they are.
set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge has_qn drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm [expr {$has_qn eq "N" ? "QN" : "Q"}]] getNet]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$has_qn ne "N"} {
    set inverted_net [odb::dbNet_create $block ${name}_data_inverted]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_data_inverter]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  [$scan_flop findITerm D] connect $data_net

  # An unstitched flop shifts its own output, so no scan input floats and no tie net spans the core.
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_output]
  }
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}
puts "scan swap: $swapped flops to scan twins ($inverted through an inverter), $kept reset synchronizer flops kept"

write_db $::env(OUT).odb
write_def $::env(OUT).def
