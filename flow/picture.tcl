# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram7_64x256.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the grid and routing
set hidden {Nets/Power Nets/Ground Misc/Regions Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6}
set options {}
foreach name $hidden {
    lappend options -display_option [list $name false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)
puts "picture: $::env(IMAGE)"
