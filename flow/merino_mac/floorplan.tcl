set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl

read_libraries
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design merino_mac

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles by their index, south to north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "merino_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
    fail "tile [$inst getName] has no index"
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
set tile_master [$db findMaster merino_slice]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# control region: its cells at the tile's density, and room for its pins
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set width [expr {$strip_width + $tile_width}]
set chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr chains
  }
}
set tile_chains [expr {$chains * [llength $tiles]}]
set control_pins [ordered_ports {pl_valid pl_ready pl_first pl_bank pl_data res_valid res_tag res_data}]
set control_pins [concat $control_pins [ordered_ports {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]]
set control_pins [concat $control_pins [lrange [ordered_ports scan_in] $tile_chains end] [lrange [ordered_ports scan_out] $tile_chains end]]
set cells_height [expr {$cell_area * (1 + $control_growth) / $control_density / $width}]
set pins_height [expr {[llength $control_pins] * $control_pin_step * 0.048}]
set control_height [expr {ceil(max($cells_height, $pins_height) / $height_step) * $height_step}]
set control_y [expr {$channel_height + [llength $tiles] * $tile_height}]
set height [expr {$control_y + $control_height}]
puts [format "block %.3f x %.3f um, %d rows; control region %.3f um high for %.1f um2 of cells and %d pins" $width $height [expr {round($height / 0.27)}] $control_height $cell_area [llength $control_pins]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

# tiles abutted in one column, all R0 so that the cascade and chain pins meet
foreach tile $tiles {
  lassign $tile index inst
  set y [expr {$channel_height + $index * $tile_height}]
  $inst setOrient R0
  $inst setOrigin [expr {round($strip_width * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
# rows end one site short of the tiles, since a cell's M1 rail that touches a
# tile's obstruction counts as a short
cut_rows -halo_width_x 0.054 -halo_width_y 0.27

# taps by script: the rows of the strip are too short for the stock insertion
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set taps 0
set step [expr {round($tap_distance * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set positions [list [$box xMin]]
  for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax] - $tap_width} {incr x $step} {
    lappend positions [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  }
  if {[$box dx] > $step} {
    lappend positions [expr {[$box xMax] - $tap_width}]
  }
  foreach x $positions {
    set inst [odb::dbInst_create $block $tap TAP_$taps]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr taps
  }
}
puts "placed $taps taps"

# west edge beside the tiles: each port at the height of the tile pin that it feeds
set placed {}
foreach tile $tiles {
  lassign $tile index inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] != [[$inst getBBox] xMin] || [llength [$net getITerms]] != 1} {
      continue
    }
    set port [lindex [$net getBTerms] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$port getName] -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
    lappend placed $y
  }
}

# clk at mid-height, scan_en and rst_n below it, each on a free track
proc free_track {y occupied} {
  set y [snap $y 0.012 0.048]
  while {1} {
    set clear 1
    foreach other $occupied {
      if {abs($other - $y) < 0.14} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $y
    }
    set y [expr {$y - 0.048}]
  }
}
set y [expr {$height / 2}]
foreach name {clk scan_en rst_n} {
  set y [free_track $y $placed]
  place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
  lappend placed $y
  set y [expr {$y - 0.144}]
}

# west edge beside the control region, south to north
set pitch [expr {$control_height / [llength $control_pins]}]
set slot 0
foreach name $control_pins {
  set y [snap [expr {$control_y + ($slot + 0.5) * $pitch}] 0.012 0.048]
  place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
  incr slot
}

# cascade: south pins at tile 0's inputs, north pins at tile 15's outputs
set first [lindex $tiles 0 1]
set last [lindex $tiles end 1]
foreach name [ordered_ports {casc_in_*}] {
  set box [[$first findITerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer $pin_layer_edge -location [list $x 0] -force_to_die_boundary
}
foreach name [ordered_ports {casc_out_*}] {
  set box [[$last findITerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer $pin_layer_edge -location [list $x $height] -force_to_die_boundary
}

write_db $::env(OUTPUT_DB)
