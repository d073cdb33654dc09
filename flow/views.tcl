set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source [file join [file dirname [info script]] read_libraries.tcl]
read_spef $::env(SPEF_BASE)_$corner.spef

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $views $reports

# constraints without the driving cell
# At the top a real driver stands at every port, and a driving cell here is counted into every arc of
# the model, so the views take the mode's constraints with its set_driving_cell lines left out.
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  error "$sdc: expected exactly one set_driving_cell line, found [expr {[llength $lines] - [llength $kept]}]"
}
set copy [file join $reports ${mode}_$corner.sdc]
set target [open $copy w]
puts -nonewline $target [join $kept \n]
close $target

set ::clock_tree_built 1
source $copy
write_sdc -digits 6 [file join $reports ${name}_${mode}_$corner.sdc]

# abstract
# M8 and M9 hold only the supply straps, which are pins, so their blanket obstructions are taken out and
# the top may route between the straps.
if {$corner eq "slow" && $mode eq "func"} {
  set lef [file join $views $name.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "$lef: no obstructions"
  }
  set obstructions [string range $text $start end]
  set pattern {\n\s*LAYER (M8|M9) ;\n\s*RECT [^;]*;}
  if {[regsub -all $pattern $obstructions {} obstructions] != 2} {
    error "$lef: expected one obstruction on each of M8 and M9"
  }
  set file [open $lef w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstructions
  close $file
}

# timing model
if {$mode eq "func"} {
  write_timing_model -library_name ${name}_$corner [file join $views ${name}_$corner.lib]
}

# block timing of sample ports, for the comparison with the model
# Each port is timed alone with no delay outside the block, against its clock edge at the port,
# which is what the model's arcs give.
proc port_path {port clock side} {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    unset_input_delay -clock [get_clocks $clock] [get_ports $port]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set paths [find_timing_paths -from [get_ports $port] -to $::register_inputs -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    unset_output_delay -clock [get_clocks $clock] [get_ports $port]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set paths [find_timing_paths -from $::register_clocks -to [get_ports $port] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    error "no $side path at port $port"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  list $direction [get_property $worst arrival] [get_property $worst required] [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

# The model leaves the clock uncertainty to the top, so the ports are timed without it.
set_clock_uncertainty 0 [all_clocks]

# register paths only, since the model gives the ports' combinational paths arcs of their own
set register_inputs [concat [all_registers -data_pins] [get_pins -quiet */ENA]]
set register_clocks [all_registers -clock_pins]

if {$mode eq "func"} {
  set period [dict create clk [get_property [get_clocks clk] period] apb_clk [get_property [get_clocks apb_clk] period]]
  set samples {
    det_llr_data[0] clk det_llr_valid clk dec_ready clk det_ext_ready clk
    det_llr_ready clk det_ext_data[0] clk dec_data[0] clk dec_valid clk
    apb_pwrite apb_clk apb_pwdata[0] apb_clk apb_prdata[0] apb_clk apb_pready apb_clk
  }
  set file [open [file join $reports ports_$corner.tsv] w]
  puts $file "port\tclock\tside\tdirection\tperiod_ps\tarrival_ps\trequired_ps\tslack_ps\tstartpoint\tendpoint"
  foreach {port clock} $samples {
    foreach side {max min} {
      set figures [port_path $port $clock $side]
      puts $file [join [concat $port $clock $side [lindex $figures 0] [dict get $period $clock] [lrange $figures 1 end]] \t]
    }
  }
  close $file
}
