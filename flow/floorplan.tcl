source [file join [file dirname [info script]] read_libraries.tcl]

read_verilog $::env(NETLIST)
link_design ldpc_decoder
source $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# cell and macro area
# Flops are counted at the size of their scan twins, because the swap comes after the core is fixed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN?x(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die and core
# The outline is fixed at the RTL freeze (derived in the plan, section Floorplan). The core height is a
# multiple of 2.16 um (rows and the M4 pitch), the width of 0.432 um, and the die margin of 4.32 um a
# whole number of rows, sites and M4 and M5 pitches, so rows, tracks and macro pins line up.
set core_width 504.576
set core_height 332.64
set margin 4.32

# The netlist must fit the outline at the plan's utilization, with two points for the changes after
# the freeze; more would leave repair and the clock tree too little room.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.58} {
  error [format "the netlist fills %.1f%% of the fixed core, over the bar of 58%%" [expr {100 * $utilization}]]
}

# macro sizes from the LEFs
proc macro_size {master} {
  set m [[ord::get_db] findMaster $master]
  return [list [microns [$m getWidth]] [microns [$m getHeight]]]
}
lassign [macro_size fakeram7_64x256] wide_width wide_height
lassign [macro_size fakeram_256x128] narrow_width narrow_height
lassign [macro_size fakeram7_256x256] minima_width minima_height

# The south edge (prior ring, both operand groups, the sign and minima pairs and gaps of 14 um) sets
# the least width. A small netlist gets a wider outline at the same utilization rather than narrower
# channels.
set minimum_channel 12.0
set ring_width [expr {6 * $narrow_width + 3 * $minimum_channel}]
set south_width [expr {4 * $wide_width + 5 * $narrow_width + $minima_width + 5 * $minimum_channel + 4 * 14.0}]
set least_width [snap_up [expr {$ring_width + $south_width + 1.0}] 2.16]
if {$core_width < $least_width} {
  error [format "the core of %.2f um is narrower than the south edge's %.2f um" $core_width $least_width]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

# macros by unit
# Each pattern takes the indices from the instance path in the order the specification gives them.
proc find_macros {master pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set match [regexp -inline $pattern [$inst getName]]
    if {$match ne ""} {
      dict set found [join [lrange $match 1 end] ,] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "found [dict size $found] of $count $master macros matching $pattern"
  }
  return $found
}

set posterior [find_macros fakeram7_64x256 {u_posterior\D*?bank\D*(\d+)\D*?quarter\D*(\d+)} 20]
set prior [find_macros fakeram_256x128 {u_prior\D*?row\D*(\d+)\D*?macro\D*(\d+)} 12]
set operand [find_macros fakeram7_64x256 {u_operand\D*?parity\D*(\d+)\D*?quarter\D*(\d+)} 8]
set sign [find_macros fakeram_256x128 {u_message\D*?sign\D*(\d+)} 5]
set minima [find_macros fakeram7_256x256 {u_message} 1]

# Macro pins are on the west edge in R0, so pairs stand as MY (pins east) and R0 (pins west) around
# their channel. x sits on the site grid and y on the M4 pitch, which puts every pin on a track.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x [snap_up $y 0.048]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# west edges of a row of macros: widths and the gaps after each, from a start on the site grid
proc column_edges {start widths gaps} {
  set edges {}
  set x [snap_up $start 0.054]
  foreach width $widths gap $gaps {
    lappend edges $x
    set x [snap_up [expr {$x + $width + $gap}] 0.054]
  }
  return $edges
}

proc channel_blockage {x y width height} {
  create_blockage -region [list $x $y [expr {$x + $width}] [expr {$y + $height}]] -soft
}

# Stacked macros stand 0.96 um (20 M4 tracks) apart, and the south tier 1.08 um east of the ring.
# Abutted, the router left M4 spacing faults and shorts where wires reached pins at the seams.
set stack_gap 0.96
set seam_gap 1.08

# prior ring: six stacks of two in the southwest corner; rows 0 and 1 of each macro face one channel
# Stacks of three (the first plan) rise 252 um, past the bottom of the north tier, and closed off the
# corner above them: its logic reached the band through a 9 um neck, which global routing filled to
# 204%. Stacks of two leave the band open above the ring, and their channels open into it.
set prior_channel $minimum_channel
# Columns of a stack pair stand 0.54 um apart: abutted, the corners of diagonal macros broke the M4
# corner spacing where four macros met.
set stack_x [column_edges $x0 [lrepeat 6 $narrow_width] [lrepeat 3 $prior_channel 0.54]]
dict for {key inst} $prior {
  lassign [split $key ,] row macro
  set stack [expr {2 * ($macro / 2) + $row}]
  set orient [expr {$row == 0 ? "MY" : "R0"}]
  put $inst [lindex $stack_x $stack] [expr {$y0 + ($macro % 2) * ($narrow_height + $stack_gap)}] $orient
}
set ring_east [snap_up [expr {[lindex $stack_x 5] + $narrow_width}] 0.054]
set ring_top [expr {$y0 + 2 * $narrow_height + $stack_gap}]
foreach stack {0 2 4} {
  channel_blockage [expr {[lindex $stack_x $stack] + $narrow_width}] $y0 $prior_channel \
    [expr {2 * $narrow_height + $stack_gap}]
}

# posterior store: north tier across the whole width, two rows of ten, each quarter over its own
# quarter of the lanes; the width left over stands as rows between the pairs
# Slots run column by column (lower row first), so quarters 0 and 1 lie west of the middle channel.
set north_channel 20.0
set north_gap [snap_down [expr {($x1 - $x0 - 10 * $wide_width - 5 * $north_channel - 0.6) / 4}] 0.054]
if {$north_gap < 14.0} {
  error "gaps of [format %.2f $north_gap] um between the north tier pairs are under 14 um"
}
set north_x [column_edges $x0 [lrepeat 10 $wide_width] [lrepeat 5 $north_channel $north_gap]]
set north_bottom [expr {$y1 - 2 * $wide_height - $stack_gap}]
dict for {key inst} $posterior {
  lassign [split $key ,] bank quarter
  set slot [expr {5 * $quarter + $bank}]
  set column [expr {$slot / 2}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  put $inst [lindex $north_x $column] [expr {$north_bottom + ($slot % 2) * ($wide_height + $stack_gap)}] $orient
}
foreach column {0 2 4 6 8} {
  channel_blockage [expr {[lindex $north_x $column] + $wide_width}] $north_bottom $north_channel \
    [expr {2 * $wide_height + $stack_gap}]
}

# south tier: the operand pairs of quarters 0 and 1 stacked at the west end and those of quarters 2
# and 3 at the east end, each under its half of the lanes, with the sign and minima pairs between
# them under the middle of the band. A tier of an operand row over the sign row left a band of
# 112 um whose horizontal tracks the crossbar overfilled; this one is 93.6 um tall.
set operand_channel $minimum_channel
set operand_pair [expr {2 * $wide_width + $operand_channel}]
set sign_channel $minimum_channel
set sign_pairs [list \
  [list [dict get $sign 0] [dict get $sign 1] $narrow_width] \
  [list [dict get $sign 2] [dict get $sign 3] $narrow_width] \
  [list [dict get $sign 4] [lindex [dict values $minima] 0] $minima_width]]
set sign_width 0
foreach pair $sign_pairs {
  set sign_width [expr {$sign_width + $narrow_width + $sign_channel + [lindex $pair 2]}]
}
set south_gap [snap_down [expr {($x1 - $ring_east - $seam_gap - 2 * $operand_pair - $sign_width - 1.0) / 4}] 0.054]

set operand_west [column_edges [expr {$ring_east + $seam_gap}] [lrepeat 2 $wide_width] [list $operand_channel 0]]
set operand_east [column_edges [expr {$x1 - $operand_pair - 0.06}] [lrepeat 2 $wide_width] [list $operand_channel 0]]
dict for {key inst} $operand {
  lassign [split $key ,] parity quarter
  set edges [expr {$quarter < 2 ? $operand_west : $operand_east}]
  put $inst [lindex $edges $parity] [expr {$y0 + ($quarter % 2) * ($wide_height + $stack_gap)}] [expr {$parity ? "R0" : "MY"}]
}
foreach edges [list $operand_west $operand_east] {
  channel_blockage [expr {[lindex $edges 0] + $wide_width}] $y0 $operand_channel [expr {2 * $wide_height + $stack_gap}]
}

set x [expr {[lindex $operand_west 1] + $wide_width + $south_gap}]
foreach pair $sign_pairs {
  lassign $pair west east east_width
  set edges [column_edges $x [list $narrow_width $east_width] [list $sign_channel $south_gap]]
  put $west [lindex $edges 0] $y0 MY
  put $east [lindex $edges 1] $y0 R0
  channel_blockage [expr {[lindex $edges 0] + $narrow_width}] $y0 $sign_channel $narrow_height
  set x [expr {[lindex $edges 1] + $east_width + $south_gap}]
}

# pins by side
set band_bottom [expr {$y0 + 2 * $wide_height + $stack_gap}]
set band_middle [expr {($band_bottom + $north_bottom) / 2}]
set clock_x [expr {$x0 + $narrow_width + $prior_channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

# Scan ports stand in pairs along the south edge, chain 31 (apb_clk) nearest the register file and
# chains 0 to 30 from west to east in the order the stitching fills them. scan_en and rst_n sit in
# the middle: rst_n forces the ready and valid outputs on both the west and the east edge low within
# one cycle, which it missed by 141 ps from the southwest corner.
set south_ports [list "scan_in\[31\]" "scan_out\[31\]"]
for {set chain 0} {$chain < 31} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_ports [linsert $south_ports 32 scan_en rst_n]
set south_step [expr {($x1 - $ring_east - 8.0) / ([llength $south_ports] - 1)}]
set x [expr {$ring_east + 4.0}]
foreach port $south_ports {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_step}]
}

# detector links enter at the west end of the band, between the prior ring and the north tier
set_io_pin_constraint -region left:[expr {$ring_top - 40.0}]-[expr {$north_bottom + 40.0}] -pin_names {det_*}
set_io_pin_constraint -region right:[expr {$band_middle - 60.0}]-[expr {$band_middle + 60.0}] -pin_names {dec_*}
set_io_pin_constraint -region top:[expr {$x0 + 4.0}]-$ring_east -pin_names {apb_*}
foreach bus {det_llr_data det_ext_data dec_data apb_paddr apb_pwdata apb_prdata} {
  set bits {}
  for {set i 0} {$i < [llength [get_ports $bus*]]} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4.0 -min_distance 2 -min_distance_in_tracks

# taps and row keep-outs around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 1.08

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: prior ring %.2f x %.2f um, channels %.2f (ring) %.2f (north) %.2f (operand) %.2f (sign) um, north gaps %.2f um" \
  [expr {$ring_east - $x0}] [expr {$ring_top - $y0}] $prior_channel $north_channel $operand_channel $sign_channel $north_gap]
puts [format "floorplan: lane band %.2f to %.2f um, height %.2f um, south tier gaps %.2f um" \
  $band_bottom $north_bottom [expr {$north_bottom - $band_bottom}] $south_gap]

write_db $::env(OUT).odb
write_def $::env(OUT).def
