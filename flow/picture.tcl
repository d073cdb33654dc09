set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $::env(IN).def

# Cells smaller than a pixel are not drawn, so the picture is 3200 pixels wide.
save_image -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_DIR)/$::env(PICTURE_NAME).png
