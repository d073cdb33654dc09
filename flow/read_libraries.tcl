set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# corners: slow alone up to placement, slow and fast from the clock tree on
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# cells first, since the first library sets the time unit
# The dates name one view of each group, because the fast corner ships two of the RVT simple cells.
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty {*}$scope [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
    read_liberty {*}$scope $platform_dir/lib/NLDM/$ram.lib
  }
}

# The weakest sizes (xp33, x1p) gave repairs stages of 160 ps and slews of 250 ps on long nets. Synthesis
# already leaves them out.
set_dont_use [get_lib_cells {*xp33_ASAP7* *x1p*_ASAP7*}]

if {[info exists ::env(IN)]} {
  read_db $::env(IN).odb
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
    read_lef $platform_dir/lef/$ram.lef
  }
}
