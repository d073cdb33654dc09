# The tree builder spends skew on setup unless a limit bounds it. 35 ps leaves room for the SRAM
# clocks ahead of the registers inside the 60 ps window.
lappend tree_options -max_skew 35

# Gates with up to 1,088 registers across the band take five levels behind them. The tree builder
# may copy a gate near its registers where the equivalence check can prove the copy; in run r13 it
# made none.
lappend tree_options -clone_clock_gates

# The trunk nets keep to M6 and M7 but at their pins; one took 25 um of M4 at the least width.
proc hold_trunk_layers {nets} {
  set_net_routing -layers M6-M7 $nets
}

# Port buffers stay, as in placement.
set_opt_config -keep_port_buffers 1

# Leaves aim at 65 ps of slew at the registers at the slow corner, about 45 ps at the typical one
# (sign-off's limit there is 60 ps). By default they aimed at 37.8 ps, which took eight or nine levels
# from the tap to an ungated register (run r20).
lappend tree_options -max_slew 65
