set_units -time ps -capacitance fF

# revision: B0 takes the raised hold margin and the tighter transition limit of the A0 correlation
if {[info exists ::REVISION]} {
    set revision $::REVISION
} elseif {[info exists ::env(REVISION)]} {
    set revision $::env(REVISION)
} else {
    set revision A0
}
set hold_uncertainty [dict get {A0 5 B0 10} $revision]
set max_transition [dict get {A0 120 B0 90} $revision]

set clk_period 714
set apb_period 5000
set shift_period 10000
set apb_chains {31}
set scan_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# test_mode low puts the reset synchronizers back in the reset paths
set_case_analysis 0 [get_ports test_mode]
if {!$scan_free} {
    # scan_en low selects the functional data of every scan flop and leaves the clock gates to their enables
    set_case_analysis 0 [get_ports scan_en]
}

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]
set_max_transition $max_transition [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays take twice the derate
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# clk: detector links
set det_inputs [get_ports -filter "direction == input" det_*]
set det_outputs [get_ports -filter "direction == output" det_*]
set_input_delay {*}$clk_edge -max 285 $det_inputs
set_input_delay {*}$clk_edge -min 0 $det_inputs
set_output_delay {*}$clk_edge -max 285 $det_outputs
set_output_delay {*}$clk_edge -min 0 $det_outputs

# clk: decoded output
set dec_inputs [get_ports -filter "direction == input" dec_*]
set dec_outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$clk_edge -max 355 $dec_inputs
set_input_delay {*}$clk_edge -min 0 $dec_inputs
set_output_delay {*}$clk_edge -max 355 $dec_outputs
set_output_delay {*}$clk_edge -min 0 $dec_outputs

# clk: reset
# rst_n is asserted asynchronously, and one clk period bounds its way to the synchronizer clears.
# Registers that the synchronized reset clears take it on a later edge, so their data pins are left
# to the released path.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
# The outputs that rst_n forces low (det_llr_ready, det_ext_valid, dec_valid) take it through the
# asynchronous set of the port copies, since test_mode low closes the bypass. Timing does not follow
# that arc, so no bound can be set on the way; a set_max_delay to these ports matched no path.

# rst_n is released through the synchronizer, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# apb_clk: APB
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_edge -max 2200 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2200 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# apb_clk: reset
# apb_rst_n is asserted asynchronously, and one apb_clk period bounds its way to the synchronizer
# clears. apb_pready takes it through the synchronizer's asynchronous set, as the clk ports do.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers -async_pins]

# apb_rst_n is released through the synchronizer, so it has no hold requirement
set_false_path -hold -from [get_ports apb_rst_n]

# crossings
# the status words cross into apb_clk held by the request and acknowledge loop, so one clk period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so the crossing keeps only the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# CONFIG and the request cross into clk held by the loop, so one clk period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing keeps only the bound above
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# scan ports
set clk_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain ni $apb_chains} { lappend clk_chains $chain }
}
foreach {edge period chains} [list $clk_edge $clk_period $clk_chains $apb_edge $apb_period $apb_chains] {
    set inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set_input_delay {*}$edge -max [expr {0.3 * $period}] $inputs
    set_input_delay {*}$edge -min 0 $inputs
    set_output_delay {*}$edge -max [expr {0.3 * $period}] $outputs
    set_output_delay {*}$edge -min 0 $outputs
}
if {$scan_free} {
    set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$apb_edge -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
    # scan_en changes only while the clocks run at the shift rate, so one shift period bounds its paths
    set_max_delay $shift_period -from [get_ports scan_en]
}
