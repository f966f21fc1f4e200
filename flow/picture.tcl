set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(DEF)
set image $::env(IMAGE)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# Supply straps and rails hide the cells at this scale.
save_image -width $width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $image
