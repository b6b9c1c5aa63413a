# floorplan: the outline follows the netlist's area, grown by the scan swap
# and by what placement, the clock tree and hold repair add, at the target
# utilization; rows come in steps of 2.16 um and the width in steps of
# 0.432 um so that the tile's tracks line up with the block's
set target_utilization 0.63
set aspect_ratio 1.4
set placement_growth 0.02
set tree_hold_growth 0.04
set height_step 2.16
set width_step 0.432
set pin_layer_west M4
set pin_layer_edge M5
set pin_step_edge 2
set chain_band 0.30
set cascade_band 0.80

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 2.16

# placement
set routing_layers M2-M5
set place_density 0.65
