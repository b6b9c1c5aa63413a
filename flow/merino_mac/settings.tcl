# floorplan: the strip and the low channel in steps of the tile's grid,
# 0.432 um across and 2.16 um up, so that tracks and rails run on into the tiles
set strip_width 2.592
set channel_height 2.16
set height_step 2.16
set control_density 0.63
set control_growth 0.08
set control_pin_step 2
set tap_distance 25
set pin_layer_west M4
set pin_layer_edge M5

# power grid on M8 and M9
set upper_strap_width 1.6
set upper_strap_spacing 1.0
set m8_pitch 10.8
set m9_pitch 21.6

# placement
set routing_layers M2-M7
set place_density 0.60
