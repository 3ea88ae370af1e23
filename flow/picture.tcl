# ABRAXAS-AQ layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Size the picture by width where one is asked, else at 0.1 um a pixel
set size {-resolution 0.1}
if {[info exists ::env(IMAGE_WIDTH)]} {
    set size [list -width $::env(IMAGE_WIDTH)]
}

# Show cells, macros and pins without the M8 and M9 straps, which would hide them
save_image {*}$size -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} $::env(IMAGE)
puts "Picture: $::env(IMAGE)"
