set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF_FILE)

# cells, pins and the straps of M4 to M7, optionally of one area in um
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(IMAGE)
