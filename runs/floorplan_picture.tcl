# Floorplan picture with the cells and the clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

# Draw macros, the placed cells and the clock nets, with signal wires, the supply grid and fill left out
save_image -resolution 0.25 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
puts "picture: $::env(PICTURE)"
