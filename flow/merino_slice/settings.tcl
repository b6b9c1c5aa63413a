# floorplan: the outline follows the netlist's area, grown by the scan swap
# and by what placement, the clock tree and hold repair add, at the target
# utilization; rows come in steps of 2.16 um and the width in steps of
# 0.432 um so that the tile's tracks line up with the block's
set target_utilization 0.63
set aspect_ratio 1.4
set placement_growth 0.02
set tree_hold_growth 0.04
set height_step 2.16

# the outline frozen at RTL freeze, in um; the derivation above is still printed beside it
set frozen_outline {66.096 45.360}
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

# back end
set backend_threads 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# scan stitching in strips of eight rows, crossed east and west in turn
set scan_chains 4
set scan_strip_height 2.16
set sync_first_stage {sync[^/]*[./]stage\[0\]}

# clock tree, times in ps at SS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_routing_layers M4-M5
set insertion_budget 250

# timing repair, in ps: the most that the flow's estimate was optimistic
# against sign-off's extraction over the paths near zero slack (r29, r31, r35)
set setup_margin 3                 ;# after the tree, 2.4 ps between flip-flops at 937.5 ps (r35)
set hold_margin 13                 ;# after the tree, 12.9 ps on a scan link
set route_setup_margin 0           ;# on the global routes the estimate is pessimistic on every path
set route_hold_margin 10           ;# on the global routes, 9.5 ps on a scan link

# routing
set routing_adjustment 0.25
set route_threads 4
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# one Liberty file a cell group and threshold voltage, the earliest release.
# The platform ships the RVT SIMPLE group at FF twice under one library name,
# and only the earlier file belongs to its corner lists.
proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set releases [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      lappend files [lindex $releases 0]
    }
  }
  return $files
}

# both modes, with the constraints from SDC_DIR
proc read_modes {reports stage} {
  foreach mode {func shift} {
    set_mode $mode
    read_constraints $::env(SDC_DIR)/merino_slice.$mode.sdc $reports/${stage}_${mode}_sdc.log
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

proc read_scenes {database reports stage} {
  # the FF RVT SIMPLE library lacks a table group of some XOR and XNOR arcs,
  # which the timer then passes by with a warning at every update, also while
  # the constraints are read
  suppress_message STA 1122
  set libraries {}
  foreach corner {SS FF} {
    dict set libraries $corner [corner_libraries $corner]
    foreach file [dict get $libraries $corner] {
      read_liberty $file
    }
  }
  read_db $database
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [dict get $libraries SS]
    define_scene ${mode}_fast -mode $mode -liberty [dict get $libraries FF]
  }
  read_modes $reports $stage
}

# spare cells (floorplan chapter, Spare cells): one island at the centre of
# each cell of a 4 x 3 grid over the tile, so that every cell lies within
# 16 um of one, in RVT, the tile's majority flavour
set spare_vt R
set spare_rows {
  {SDFHx1 XOR2x2 TIEHIx1 TIELOx1}
  {INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1}
}
set spare_grid {4 3}

proc spare_islands {} {
  global spare_grid spare_rows
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  lassign $spare_grid columns rows
  set islands {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {([$die xMin] + ([$die dx] * (2 * $column + 1)) / (2.0 * $columns)) / $dbu}]
      set y [expr {([$die yMin] + ([$die dy] * (2 * $row + 1)) / (2.0 * $rows)) / $dbu}]
      lappend islands [list r${row}c$column $x $y $spare_rows]
    }
  }
  return $islands
}
