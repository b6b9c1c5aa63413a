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

# the stacks from M5 to M8 hold a few rows of cuts under each M8 strap, since
# a full array leaves M6 pads 1.54 um tall where M6 may be 0.64 um, and V7
# cuts past the ends of their M7 pad
set stack_rows 6

# placement
set routing_layers M2-M7
set place_density 0.60

# back end
set backend_threads 4
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock trunk: one cell a level from the root, double spacing
set trunk_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_x 0.324
set trunk_spacing *2
set trunk_layers M6-M7

# the block level's own chains, on clk and apb_pclk
set own_chains {64 65}

# clock trees below the trunk, in LVT
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root BUFx12f_ASAP7_75t_L
set tree_skew 20
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 20

# timing repair, in ps: the most that the flow's estimate was optimistic
# against sign-off's extraction over the paths near zero slack (r29, r31)
set setup_margin 2                 ;# after the tree, 1.3 ps on an input port path
set hold_margin 11                 ;# after the tree, 10.4 ps between flip-flops
set route_setup_margin 0           ;# on the global routes the estimate is pessimistic on every path
set route_hold_margin 10           ;# on the global routes, 9.3 ps on an input port path

# routing
set route_threads 4
set routing_adjustment 0.3

# M6 and M7 carry under 2% of the signal wire, but the grid's via stacks cut
# their tracks along every M8 strap, which the router already counts, so the
# usual headroom there is halved
set upper_layers M6-M7
set upper_adjustment 0.15
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# limits of the clock at SS, in ps: the trunk's share, and both levels
set trunk_limit 330
set insertion_limit 595
set skew_limit 100

# one Liberty file a cell group and threshold voltage, the earlier release
# where the platform ships two
proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

# the constraints of both modes from SDC_DIR, with propagated clocks once the
# tree is built
proc read_modes {reports stage} {
  foreach mode {func shift} {
    set_mode $mode
    read_constraints $::env(SDC_DIR)/merino_mac.$mode.sdc $reports/${stage}_${mode}_sdc.log
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# both modes at SS and FF, the tile by its views of the same corner
proc read_scenes {database reports stage} {
  # the FF RVT SIMPLE library lacks a table group of some XOR and XNOR arcs,
  # which the timer then passes by with a warning at every update, also while
  # the constraints are read
  suppress_message STA 1122
  set libraries {}
  foreach {corner tile} {SS TILE_LIB_SLOW FF TILE_LIB_FAST} {
    dict set libraries $corner [concat [corner_libraries $corner] $::env($tile)]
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

# clk arrival at a pin at one scene, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the tile's own tree behind its clk pin at SS, from the clock tree path of
# its view at the slew that the pin sees
proc tile_tree {pin kind {slew ""}} {
  set file [open $::env(TILE_LIB_SLOW)]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
    fail "the tile's view gives no $kind clock tree path at clk"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\) \{[^\}]*index_1\("([^"]*)"}]
  if {![regexp $pattern $text -> index]} {
    fail "the tile's view has no template $template"
  }
  set index [split $index ,]
  if {$slew eq ""} {
    set slew [get_property $pin slew_max_rise]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# the tile's mean register arrival behind a clk pin at SS: the middle of its
# view's two tree paths at the pin's slew, moved as far as the mean that the
# tile's own views session measured lies from that middle at an ideal clock
proc tile_mean {pin} {
  set file [open $::env(TILE_ARRIVAL)]
  set text [read $file]
  close $file
  if {![regexp {mean ([-0-9.]+)} $text -> mean]} {
    fail "$::env(TILE_ARRIVAL) gives no mean clock arrival"
  }
  set middle [expr {([tile_tree $pin min] + [tile_tree $pin max]) / 2}]
  set ideal [expr {([tile_tree $pin min 0] + [tile_tree $pin max 0]) / 2}]
  return [expr {$middle + $mean - $ideal}]
}

# insertion and skew at SS over both levels: the trunk at the tile pins, the
# tiles' own trees from their views, and the block's registers; a miss of
# the limits ends the run
proc clock_levels {report} {
  global trunk_limit insertion_limit skew_limit
  set trunk {}
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [sta::db_to_sta_pin [$inst findITerm clk]]
      set at [arrival $pin func_slow]
      lappend trunk $at
      lappend tiles [expr {$at + [tile_tree $pin min]}] [expr {$at + [tile_tree $pin max]}]
    }
  }
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers [arrival $pin func_slow]
    }
  }
  if {[llength $trunk] == 0 || [llength $registers] == 0} {
    fail "clk reaches [llength $trunk] tiles and [llength $registers] registers"
  }
  set earliest [tcl::mathfunc::min {*}$tiles {*}$registers]
  set latest [tcl::mathfunc::max {*}$tiles {*}$registers]
  set file [open $report w]
  puts $file [format "trunk at the tile pins   %6.1f to %6.1f ps, limit %.0f" [tcl::mathfunc::min {*}$trunk] [tcl::mathfunc::max {*}$trunk] $trunk_limit]
  puts $file [format "tiles' registers         %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
  puts $file [format "block's registers        %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  puts $file [format "insertion                %6.1f ps, limit %.0f" $latest $insertion_limit]
  puts $file [format "skew                     %6.1f ps, limit %.0f" [expr {$latest - $earliest}] $skew_limit]
  close $file
  puts [exec cat $report]
  if {[tcl::mathfunc::max {*}$trunk] > $trunk_limit || $latest > $insertion_limit || $latest - $earliest > $skew_limit} {
    fail "the clock misses its insertion or skew limit, see $report"
  }
}

# spare cells (floorplan chapter, Spare cells), in RVT, the control region's
# majority flavour. The control region has a row of islands at mid-height
# with clk flip-flops for the preload sequencer and the accumulator, the one
# at its west end beside the register file with apb_pclk flip-flops too; the
# low channel has one with clk flip-flops at the cascade entry. The west
# strip carries only port buffers and the clock trunk, so its islands are
# combinational, two beside each tile, away from the trunk's buffers at the
# tiles' edges.
set spare_vt R
set spare_gates {INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1}
set spare_control_islands 5
set spare_channel_x 26.0
set spare_strip_rows {
  {INVx2 INVx2 BUFx2}
  {NAND2x1 NOR2x1 TIEHIx1 TIELOx1}
}
set spare_strip_heights {0.25 0.75}

proc spare_islands {} {
  global spare_gates spare_control_islands spare_channel_x spare_strip_rows spare_strip_heights
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tiles [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}]]
    }
  }
  if {[llength $tiles] != 16} {
    fail "spare islands: [llength $tiles] tiles found"
  }
  set tiles [lsort -real -index 0 $tiles]
  set west [lindex $tiles 0 2]
  set channel_top [lindex $tiles 0 0]
  set control_bottom [lindex $tiles end 1]
  set width [expr {[$die dx] / $dbu}]
  set top [expr {[$die yMax] / $dbu}]

  set islands {}
  set middle [expr {($control_bottom + $top) / 2}]
  for {set i 0} {$i < $spare_control_islands} {incr i} {
    set flops {SDFHx1 SDFHx1}
    if {$i == 0} {
      set flops {SDFHx1:apb_pclk SDFHx1:apb_pclk SDFHx1}
    }
    set x [expr {$width * (2 * $i + 1) / (2.0 * $spare_control_islands)}]
    lappend islands [list ctl$i $x $middle [list [concat $flops XOR2x2 TIEHIx1 TIELOx1] $spare_gates]]
  }
  lappend islands [list chan0 $spare_channel_x [expr {$channel_top / 2}] [list {SDFHx1 SDFHx1 XOR2x2 TIEHIx1 TIELOx1} $spare_gates]]
  set k 0
  foreach tile $tiles {
    lassign $tile bottom upper
    foreach fraction $spare_strip_heights {
      lappend islands [list [format strip%02d $k] [expr {$west / 2}] [expr {$bottom + $fraction * ($upper - $bottom)}] $spare_strip_rows]
      incr k
    }
  }
  return $islands
}
