# Logic keeps its form for the frozen netlist check: no pin swaps, rebuilt cones or copied
# registers and clock gates.
set_opt_config -keep_logic 1 -copy_registers off

# Hold repair pads only the ends that miss, since by default it also pads ends that meet hold
# narrowly, which took 1,981 buffers for 5 failing ends on the first routed database.
lappend hold_options -hold_missed_only -skip_cell_moves

# Cells that a repair does not change stay where they stand, and so does the clock tree.
lappend setup_options -skip_cell_moves -skip_remap -skip_placing_again

# The extractor keeps no parasitics when the router has left a short, so timing could not be read
# at all. With this option it keeps them; the shorts stay counted among the router's violations.
lappend extract_options -allow_connection_faults
