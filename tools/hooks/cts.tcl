# The tree builder spends skew on setup unless a limit bounds it. 35 ps leaves room for the SRAM
# clocks ahead of the registers inside the 60 ps window.
lappend tree_options -max_skew 35
