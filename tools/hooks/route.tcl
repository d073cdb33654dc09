# The extractor keeps no parasitics when the router has left a short, so timing could not be read
# at all. With this option it keeps them; the shorts stay counted among the router's violations.
lappend extract_options -allow_connection_faults

# Repair on the routed wires pads only the ends that miss hold, and leaves unchanged cells where they
# stand, so that few nets need routing again.
lappend repair_hold_options -hold_missed_only -skip_cell_moves
lappend repair_setup_options -skip_cell_moves -skip_remap -skip_placing_again

# Port buffers stay, as in placement.
set_opt_config -keep_port_buffers 1
