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

set shift_period 10000
set port_delay [expr {0.3 * $shift_period}]
set apb_chains {31}

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# test_mode high takes the reset synchronizers out of the reset paths
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

set clk_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain ni $apb_chains} { lappend clk_chains $chain }
}

# clk: detector links, decoded output, reset, test controls, scan chains
set clk_inputs [get_ports [concat det_* dec_* rst_n test_mode scan_en [lmap chain $clk_chains { format {scan_in[%d]} $chain }]] -filter "direction == input"]
set clk_outputs [get_ports [concat det_* dec_* [lmap chain $clk_chains { format {scan_out[%d]} $chain }]] -filter "direction == output"]
set_input_delay {*}$clk_edge -max $port_delay $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max $port_delay $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# apb_clk: APB, reset, scan chains
set apb_inputs [get_ports [concat apb_p* apb_rst_n [lmap chain $apb_chains { format {scan_in[%d]} $chain }]] -filter "direction == input"]
set apb_outputs [get_ports [concat apb_p* [lmap chain $apb_chains { format {scan_out[%d]} $chain }]] -filter "direction == output"]
set_input_delay {*}$apb_edge -max $port_delay $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $port_delay $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# crossings
# functional words between the domains are not shifted through, yet they are still timed, and one period bounds them
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so the crossing keeps only the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# functional words between the domains are not shifted through, yet they are still timed, and one period bounds them
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing keeps only the bound above
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
