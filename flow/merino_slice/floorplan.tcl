set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_slice/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design merino_slice

# outline from the netlist's area, grown by the scan swap and the repairs
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1.0e6 - $area}]
  }
}
set final_area [expr {($cell_area + $scan_area) * (1 + $placement_growth) * (1 + $tree_hold_growth)}]
set core_area [expr {$final_area / $target_utilization}]

# of the two nearest heights, the one closer to the aspect
set best ""
set steps [expr {sqrt($core_area / $aspect_ratio) / $height_step}]
foreach height [list [expr {floor($steps) * $height_step}] [expr {ceil($steps) * $height_step}]] {
  set width [expr {round($core_area / $height / $width_step) * $width_step}]
  set miss [expr {abs($width / $height - $aspect_ratio)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $width $height]
  }
}
lassign $best miss width height
puts [format "derived outline %.3f x %.3f um" $width $height]
lassign $frozen_outline width height
set rows [expr {round($height / 0.27)}]

puts [format "cells %.1f um2, scan swap %.1f um2, expected after repair %.1f um2" $cell_area $scan_area $final_area]
puts [format "outline %.3f x %.3f um, %d rows, aspect %.3f, expected utilization %.3f" $width $height $rows [expr {$width / $height}] [expr {$final_area / ($width * $height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# west edge: operands and scan from south to north, scan_en and clk at mid-height
set west [ordered_ports {op_valid op_first op_tag op_bank op_wsel op_scale op_data scan_in scan_out}]
set slots [expr {[llength $west] + 2}]
set clock_slot [expr {$slots / 2}]
set west [linsert $west [expr {$clock_slot - 1}] scan_en clk]
set pitch [expr {$height / $slots}]
set slot 0
foreach name $west {
  set y [snap [expr {($slot + 0.5) * $pitch}] 0.012 0.048]
  if {$name eq "clk"} {
    set y [snap [expr {$height / 2}] 0.012 0.048]
  }
  place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
  incr slot
}

# free M5 tracks between the supply straps, from a given x eastwards; the
# grid's offset is the centre of the first strap, and a pin keeps the wide
# metal spacing of 0.072 um from a strap
proc edge_tracks {start count} {
  global strap_width strap_spacing strap_pitch strap_offset pin_step_edge
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set keep [expr {0.072 + 0.012}]
  set tracks {}
  set x [snap $start 0.012 0.048]
  while {[llength $tracks] < $count} {
    set phase [expr {fmod($x - $strap_offset + $strap_width / 2, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $pair + $keep && $phase < $strap_pitch - $keep} {
      lappend tracks $x
      set x [expr {$x + $pin_step_edge * 0.048}]
    } else {
      set x [expr {$x + 0.048}]
    }
  }
  return $tracks
}

# pins that pass through the tile: the one on the south edge and its partner on
# the north edge share x and layer
proc place_column {pairs start} {
  global pin_layer_edge height
  set tracks [edge_tracks $start [llength $pairs]]
  foreach pair $pairs x $tracks {
    lassign $pair south north
    place_pin -pin_name $south -layer $pin_layer_edge -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $north -layer $pin_layer_edge -location [list $x $height] -force_to_die_boundary
  }
}

proc partners {from to} {
  set pairs {}
  foreach name [ordered_ports [list ${from}*]] {
    set partner [string map [list $from $to] $name]
    if {[llength [get_ports -quiet $partner]] != 1} {
      fail "$name has no partner $partner"
    }
    lappend pairs [list $name $partner]
  }
  return $pairs
}

# chain band: down chain from north to south, up chain from south to north
set chain {}
foreach pair [partners down_in_ down_out_] {
  lappend chain [list [lindex $pair 1] [lindex $pair 0]]
}
set chain [concat $chain [partners up_in_ up_out_]]
place_column $chain [expr {$chain_band * $width}]

# cascade band
place_column [partners casc_in_ casc_out_] [expr {$cascade_band * $width}]

write_db $::env(OUTPUT_DB)
