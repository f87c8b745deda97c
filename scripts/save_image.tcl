set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $::env(DEF)

# the supply view leaves the signal and clock wiring out
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "supply"} {
  save_image -resolution 0.1 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
} else {
  save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
}
