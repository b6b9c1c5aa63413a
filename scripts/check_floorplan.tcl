# run the tile first: the block's utilization counts the tile's cells from
# the figures file that the tile's run writes

set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need LEVEL]
set figures_file [need FIGURES]
set database [need DB]
if {$level ni {merino_slice merino_mac}} {
  puts "FAIL  unknown level $level"
  exit 1
}
set settings flow/$level/settings.tcl
foreach file [list $database $settings] {
  if {![file readable $file]} {
    puts "FAIL  $file cannot be read"
    exit 1
  }
}
read_db $database
source $settings

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# pins: name, layer, centre, side
set pins [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$port getBPins]
  if {[llength $bpins] != 1} {
    result 0 "[$port getName] has [llength $bpins] pin shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  dict set pins [$port getName] [list [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $side]
}

proc pin_field {name index} {
  global pins
  if {![dict exists $pins $name]} {
    return ""
  }
  return [lindex [dict get $pins $name] $index]
}

# bits of a bus in rising index order, or the scalar port itself
proc bits {bus} {
  global pins
  set found {}
  foreach name [dict keys $pins] {
    if {$name eq $bus} {
      lappend found [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
      lappend found [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $found] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc pins_on {side} {
  global pins
  set names {}
  dict for {name pin} $pins {
    if {[lindex $pin 3] eq $side} {
      lappend names $name
    }
  }
  return $names
}

# west pins between two heights, south to north
proc west_between {low high} {
  global pins
  set found {}
  dict for {name pin} $pins {
    lassign $pin layer x y side
    if {$side eq "west" && $y >= $low && $y < $high} {
      lappend found [list $y $name]
    }
  }
  set names {}
  foreach pin [lsort -real -index 0 $found] {
    lappend names [lindex $pin 1]
  }
  return $names
}

# pins that pass through: partner at the same x and layer on the other edge
proc check_column {pattern from_side to_side from to} {
  global pins
  set names [lsearch -all -inline -glob [dict keys $pins] $pattern]
  set bad {}
  foreach name $names {
    set partner [string map [list $from $to] $name]
    if {[pin_field $name 3] ne $from_side || [pin_field $partner 3] ne $to_side
        || [pin_field $name 0] ne [pin_field $partner 0]
        || abs([pin_field $name 1] - [pin_field $partner 1]) > 0.001} {
      lappend bad $name
    }
  }
  result [expr {[llength $names] > 0 && [llength $bad] == 0}] "$pattern on the $from_side edge, each at the x and layer of its partner on the $to_side edge ([llength $names] pins, [llength $bad] wrong[expr {[llength $bad] ? ", such as [lindex $bad 0]" : ""}])"
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# cells: area with taps, plain flip-flops left, rows
set cell_area 0.0
set plain_flops {}
set scan_flops 0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set rows [llength [$block getRows]]

# a routed database is only measured, for the final figure beside the placed one
if {[info exists ::env(MEASURE)]} {
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set file [open $figures_file w]
  puts $file "cell_area_um2 $cell_area"
  puts $file "tap_area_um2 $tap_area"
  puts $file "core_area_um2 $core_area"
  puts $file "die_area_um2 [expr {$width * $height}]"
  close $file
  puts [format "note  %s %s: cell area %.1f um2 in a core of %.1f um2" $level $database $cell_area $core_area]
  exit 0
}

result [expr {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]}] "the core fills the die, so the outline abuts"
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] "every flip-flop is a scan flip-flop ($scan_flops scan, [llength $plain_flops] plain[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}])"

set top_signal 0
set top_supply 0
dict for {name pin} $pins {
  set top_signal [expr {max($top_signal, [layer_number [lindex $pin 0]])}]
}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set top_supply [expr {max($top_supply, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
}
set top_routing [lindex [split $routing_layers -] 1]

# height against rows and tracks
# A copy abutted on the north edge in the same orientation meets this
# level's top rail and top tracks, so the height must be an even number of
# rows and a whole number of steps of every horizontal track pattern.
set die_height [$die dy]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {double($die_height) / $site_height}]
result [expr {$die_height % $site_height == 0 && ($die_height / $site_height) % 2 == 0}] [format "height %.3f um is %g rows of %.3f um, an even number, so the top rail is the bottom rail's net" $height $row_count [microns $site_height]]

set tech [[ord::get_db] getTech]
lassign [lmap name [split $routing_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set horizontal 0
foreach layer [$tech getLayers] {
  set level_number [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" || $level_number < $lowest || $level_number > $highest} {
    continue
  }
  incr horizontal
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    result 0 "[$layer getName] has no track grid"
    continue
  }
  set pitch [$layer getPitchY]
  set origins {}
  set steps {}
  set broken {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    lappend origins [format "%.3f" [microns $origin]]
    lappend steps [format "%.3f" [microns $step]]
    if {$step <= 0 || $die_height % $step != 0} {
      lappend broken [format "%.3f" [microns $step]]
    }
  }
  result [expr {$pitch > 0 && $die_height % $pitch == 0 && [llength $origins] > 0 && [llength $broken] == 0}] [format "%s: height is %g tracks of %.3f um, and the grid from %s um in steps of %s um continues into a copy above%s" [$layer getName] [expr {$pitch > 0 ? double($die_height) / $pitch : 0}] [microns $pitch] [join $origins ", "] [join [lsort -unique $steps] ", "] [expr {[llength $broken] ? " (the height is not a whole number of steps of [join [lsort -unique $broken] {, }] um)" : ""}]]
}
result [expr {$horizontal > 0}] "$horizontal horizontal routing layers in $routing_layers"

if {$level eq "merino_slice"} {

  # outline and rows
  set aspect [expr {$width / $height}]
  result [expr {abs($aspect - 1.4) <= 0.14}] [format "outline %.3f x %.3f um, aspect %.3f, within 10%% of 1.4" $width $height $aspect]
  result [expr {$rows % 2 == 0 && abs($rows * 0.27 - $height) < 0.001}] "$rows rows of 0.27 um fill the height, an even number"
  set utilization [expr {100.0 * $cell_area / $core_area}]
  result [expr {$utilization >= 59.0 && $utilization <= 65.0}] [format "placed utilization %.1f%% lies between 59%% and 65%%, for about 63%% after the tree and hold repair" $utilization]

  # west edge
  set order {}
  foreach bus {op_valid op_first op_tag op_bank op_wsel op_scale op_data scan_in scan_out} {
    set order [concat $order [bits $bus]]
  }
  set west [west_between 0 $height]
  set others [lsearch -all -inline -not -regexp $west {^(clk|scan_en)$}]
  result [expr {$others eq $order}] "west edge holds the operand and scan pins in the frozen order ([llength $others] of [llength $order])"
  set layers [lsort -unique [lmap name $west {pin_field $name 0}]]
  result [expr {$layers eq [list $pin_layer_west]}] "west pins are on $pin_layer_west ($layers)"
  set gaps {}
  set previous 0
  foreach name $west {
    lappend gaps [expr {[pin_field $name 2] - $previous}]
    set previous [pin_field $name 2]
  }
  lappend gaps [expr {$height - $previous}]
  set even_pitch [expr {$height / ([llength $west] + 1)}]
  result [expr {[tcl::mathfunc::max {*}$gaps] <= 2 * $even_pitch}] [format "west pins spread over the height, widest gap %.3f um" [tcl::mathfunc::max {*}$gaps]]
  set clock_y [pin_field clk 2]
  result [expr {$clock_y ne "" && abs($clock_y - $height / 2) <= $even_pitch}] "clk at mid-height ($clock_y of $height um)"
  set scan_enable_y [pin_field scan_en 2]
  result [expr {$scan_enable_y ne "" && $scan_enable_y < $clock_y && [llength [west_between $scan_enable_y $clock_y]] == 1}] "scan_en just below clk"

  # south and north edges
  check_column casc_in_* south north casc_in_ casc_out_
  check_column up_in_* south north up_in_ up_out_
  check_column down_out_* south north down_out_ down_in_
  set edge_layers [lsort -unique [lmap name [concat [pins_on south] [pins_on north]] {pin_field $name 0}]]
  result [expr {$edge_layers eq [list $pin_layer_edge]}] "south and north pins are on $pin_layer_edge ($edge_layers)"
  set cascade_x [lmap name [lsearch -all -inline -glob [dict keys $pins] casc_*] {pin_field $name 1}]
  set chain_x [lmap name [lsearch -all -inline -regexp [dict keys $pins] {^(down|up)_}] {pin_field $name 1}]
  result [expr {[tcl::mathfunc::min {*}$cascade_x] > [tcl::mathfunc::max {*}$chain_x]}] "the cascade band lies east of the chain band, apart from it"
  result [expr {[llength [pins_on east]] == 0 && [llength [pins_on {}]] == 0}] "no pin on the east edge or off the edges"

  # layers
  result [expr {$top_routing eq "M5" && $top_signal <= 5 && $top_supply == 5}] "routing up to $top_routing, pins up to M$top_signal, supply straps on M$top_supply"

  set file [open $figures_file w]
  puts $file "cell_area_um2 $cell_area"
  puts $file "utilization_pct $utilization"
  close $file

} else {

  # tiles: sixteen, R0, in one column from south to north, abutted
  set column {}
  foreach inst $tiles {
    if {![regexp {g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
      result 0 "tile [$inst getName] has no index"
      continue
    }
    lappend column [list $index $inst]
  }
  set column [lsort -integer -index 0 $column]
  result [expr {[llength $column] == 16}] "[llength $column] tiles"
  set tile_master [[lindex $column 0 1] getMaster]
  set tile_width [microns [$tile_master getWidth]]
  set tile_height [microns [$tile_master getHeight]]
  set orients [lsort -unique [lmap tile $column {[lindex $tile 1] getOrient}]]
  result [expr {$orients eq "R0"}] "every tile in R0 ($orients)"
  set xs [lsort -unique [lmap tile $column {[[lindex $tile 1] getBBox] xMin}]]
  result [expr {[llength $xs] == 1}] "every tile at the same x"
  set channels {}
  set previous ""
  foreach tile $column {
    set box [[lindex $tile 1] getBBox]
    if {$previous ne ""} {
      lappend channels [microns [expr {[$box yMin] - [$previous yMax]}]]
    }
    set previous $box
  }
  result [expr {[tcl::mathfunc::min {*}$channels] >= 0 && [tcl::mathfunc::max {*}$channels] <= 10}] "tiles from south to north with channels of 0 to 10 um ([lsort -unique -real $channels] um)"
  set first_y [microns [[[lindex $column 0 1] getBBox] yMin]]
  result [expr {abs(fmod($first_y + 0.0005, 0.54)) < 0.001}] "tile 0 starts on an even row, so the rails meet like to like"
  set placed_status [lsort -unique [lmap tile $column {[lindex $tile 1] getPlacementStatus}]]
  result [expr {$placed_status in {FIRM LOCKED}}] "tiles are fixed ($placed_status)"

  # rows and keep-outs: no row runs under a tile
  set covered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach tile $column {
      set tile_box [[lindex $tile 1] getBBox]
      if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax] && [$box yMax] > [$tile_box yMin] && [$box yMin] < [$tile_box yMax]} {
        incr covered
      }
    }
  }
  result [expr {$covered == 0}] "no row runs under a tile ($covered)"

  # utilization over both levels
  if {![file readable $figures_file]} {
    result 0 "the tile's figures in $figures_file cannot be read"
  } else {
    set file [open $figures_file]
    set tile_figures [read $file]
    close $file
    set tile_cells [lindex [regexp -inline -line {^cell_area_um2 (\S+)$} $tile_figures] 1]
    if {$tile_cells eq ""} {
      result 0 "no tile cell area in $figures_file"
    } else {
      set utilization [expr {100.0 * ($cell_area + [llength $column] * $tile_cells) / $core_area}]
      result [expr {abs($utilization - 58.0) <= 1.0}] [format "utilization over both levels %.1f%% within a point of 58%%" $utilization]
    }
  }

  # the final figure after the trees and hold repair, where both routed levels were measured
  if {[info exists ::env(FINAL_FIGURES)]} {
    set final {}
    foreach file $::env(FINAL_FIGURES) {
      if {![file readable $file]} {
        result 0 "final figures $file cannot be read"
        continue
      }
      set handle [open $file]
      lappend final [read $handle]
      close $handle
    }
    if {[llength $final] == 2} {
      lassign $final final_tile final_block
      set values {}
      foreach {text key} [list $final_tile cell_area_um2 $final_block cell_area_um2 $final_tile tap_area_um2 $final_block tap_area_um2 $final_block core_area_um2 $final_block die_area_um2] {
        lappend values [lindex [regexp -inline -line "^$key (\\S+)$" $text] 1]
      }
      if {"" in $values} {
        result 0 "final figures lack a value ($values)"
      } else {
        lassign $values final_tile_cells final_block_cells final_tile_taps final_block_taps final_core final_die
        set final_cells [expr {16 * $final_tile_cells + $final_block_cells}]
        set final_taps [expr {16 * $final_tile_taps + $final_block_taps}]
        puts [format "note  final utilization over both levels %.1f%% with taps as placed is counted (16 x %.1f um2 in the tiles, %.1f um2 at the block level), %.1f%% without the %.1f um2 of taps; placed %.1f%%; die area %.1f um2" \
          [expr {100.0 * $final_cells / $final_core}] $final_tile_cells $final_block_cells [expr {100.0 * ($final_cells - $final_taps) / $final_core}] $final_taps $utilization $final_die]
      }
    }
  }

  # west edge beside each tile, in the frozen order
  set slices [llength $column]
  set misordered {}
  foreach tile $column {
    lassign $tile index inst
    set box [$inst getBBox]
    set order {}
    foreach bus {op_valid op_first op_tag op_bank op_wsel op_scale op_data scan_in scan_out} {
      set all [bits $bus]
      if {$bus in {scan_in scan_out}} {
        set per_slice 4
      } else {
        set per_slice [expr {[llength $all] / $slices}]
      }
      set order [concat $order [lrange $all [expr {$index * $per_slice}] [expr {($index + 1) * $per_slice - 1}]]]
    }
    set beside [west_between [microns [$box yMin]] [microns [$box yMax]]]
    set beside [lsearch -all -inline -not -regexp $beside {^(clk|scan_en|rst_n)$}]
    if {$beside ne $order} {
      lappend misordered $index
    }
  }
  result [expr {[llength $misordered] == 0}] "west pins beside each tile in the frozen order ([llength $misordered] tiles wrong: $misordered)"
  set control_y [microns [[[lindex $column end 1] getBBox] yMax]]
  set order {}
  foreach bus {pl_valid pl_ready pl_first pl_bank pl_data res_valid res_tag res_data apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} {
    set order [concat $order [bits $bus]]
  }
  set scan_in [bits scan_in]
  set scan_out [bits scan_out]
  set order [concat $order [lrange $scan_in [expr {4 * $slices}] end] [lrange $scan_out [expr {4 * $slices}] end]]
  result [expr {[west_between $control_y $height] eq $order}] "west pins beside the control region in the frozen order ([llength $order])"
  set clock_y [pin_field clk 2]
  result [expr {$clock_y ne "" && abs($clock_y - $height / 2) <= 1.0}] "clk at mid-height ($clock_y of $height um)"
  set scan_enable_y [pin_field scan_en 2]
  set reset_y [pin_field rst_n 2]
  result [expr {$scan_enable_y ne "" && $reset_y ne "" && $scan_enable_y < $clock_y && $reset_y < $clock_y && $clock_y - min($scan_enable_y, $reset_y) <= 1.0}] "scan_en and rst_n just below clk"
  set west_layers [lsort -unique [lmap name [west_between 0 $height] {pin_field $name 0}]]
  result [expr {$west_layers eq [list $pin_layer_west]}] "west pins are on $pin_layer_west ($west_layers)"

  # cascade at the tiles' x and layer
  check_column casc_in_* south north casc_in_ casc_out_
  set first [lindex $column 0 1]
  set bad 0
  foreach name [lsearch -all -inline -glob [dict keys $pins] casc_in_*] {
    set iterm [$first findITerm $name]
    set box [$iterm getBBox]
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [pin_field $name 1]) > 0.001} {
      incr bad
    }
  }
  result [expr {$bad == 0}] "cascade pins at the tiles' x ($bad off)"
  result [expr {[llength [pins_on east]] == 0 && [llength [pins_on {}]] == 0}] "no pin on the east edge or off the edges"

  # layers
  set tile_top 0
  foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set tile_top [expr {max($tile_top, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  result [expr {$tile_top == 5}] "the tile's pins and straps reach M$tile_top"
  result [expr {$top_routing eq "M7" && $top_signal <= 7 && $top_supply == 9}] "routing up to $top_routing, pins up to M$top_signal, supply straps up to M$top_supply"
}

if {$failures > 0} {
  puts "$level floorplan check: $failures failed"
  exit 1
}
puts "$level floorplan check: passed"
