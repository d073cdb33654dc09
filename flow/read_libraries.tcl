set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner views; cells first, since the first library sets the time unit
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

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
