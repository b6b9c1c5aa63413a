set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl
source [file dirname $flow_dir]/tools/net_layers.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $backend_threads

# both corners in both modes
read_scenes $::env(INPUT_DB) $reports cts

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk sinks: one pin on each tile, the low channel and the control region
set tiles {}
set channel_sinks {}
set control_sinks {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend tiles [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  } elseif {[string match u_entry* [$inst getName]] || [string match spare_chan* [$inst getName]]} {
    lappend channel_sinks $iterm
  } else {
    lappend control_sinks $iterm
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 16 || [llength $channel_sinks] == 0 || [llength $control_sinks] == 0} {
  fail "clk reaches [llength $tiles] tiles, [llength $channel_sinks] channel and [llength $control_sinks] control region pins"
}

# trunk: a binary tree in the west strip whose nodes sit midway between the
# tile pins that they serve, so that every tile tap has the same buffer depth
# and the same wire length; the channel and the control region get a branch
# of the same depth along the southern and northern edges of the tree
set trunk_buffers {}
set trunk_nets {}
proc trunk_buffer {name level y input} {
  global db block dbu trunk_cells trunk_x trunk_buffers trunk_nets
  set inst [odb::dbInst_create $block [$db findMaster [lindex $trunk_cells $level]] $name]
  $inst setLocation [expr {round($trunk_x * $dbu)}] [expr {round($y - 0.135 * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  lappend trunk_buffers $inst
  lappend trunk_nets $net
  return $net
}

proc trunk_node {name level taps input} {
  set y [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
  set net [trunk_buffer $name $level $y $input]
  if {[llength $taps] == 2} {
    foreach tap $taps {
      [lindex $tap 1] connect $net
    }
    return
  }
  set half [expr {[llength $taps] / 2}]
  trunk_node ${name}0 [expr {$level + 1}] [lrange $taps 0 [expr {$half - 1}]] $net
  trunk_node ${name}1 [expr {$level + 1}] [lrange $taps $half end] $net
}

foreach tap $tiles {
  [lindex $tap 1] disconnect
}
foreach iterm [concat $channel_sinks $control_sinks] {
  $iterm disconnect
}
set root_net [trunk_buffer clock_trunk 0 [expr {([lindex $tiles 0 0] + [lindex $tiles end 0]) / 2}] $clock_net]
set half [expr {[llength $tiles] / 2}]
trunk_node clock_trunk0 1 [lrange $tiles 0 [expr {$half - 1}]] $root_net
trunk_node clock_trunk1 1 [lrange $tiles $half end] $root_net

foreach {name sinks} [list clock_channel $channel_sinks clock_control $control_sinks] {
  set net $root_net
  for {set level 1} {$level < [llength $trunk_cells]} {incr level} {
    set count [expr {[llength $tiles] >> $level}]
    if {$name eq "clock_channel"} {
      set served [lrange $tiles 0 [expr {$count - 1}]]
    } else {
      set served [lrange $tiles end-[expr {$count - 1}] end]
    }
    set net [trunk_buffer $name$level $level [expr {([lindex $served 0 0] + [lindex $served end 0]) / 2}] $net]
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  set tap_net($name) $net
}
puts "trunk: [llength $trunk_buffers] buffers"

create_ndr -name clock_trunk -spacing $trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers $trunk_layers [lmap net $trunk_nets {$net getName}]
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# clock groups at the taps: the registers behind each clock gate, and those
# that hang on a tap without one, each reached through pins of its own
proc sink_groups {name net} {
  set groups {}
  set free {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend free $iterm
      continue
    }
    foreach group [sink_groups [$inst getName] [[$inst findITerm GCLK] getNet]] {
      lassign $group inner roots registers
      if {$inner eq [$inst getName]} {
        set roots [list $iterm]
      }
      lappend groups [list $inner $roots $registers]
    }
  }
  if {[llength $free] > 0} {
    lappend groups [list $name $free $free]
  }
  return $groups
}
set groups {}
foreach name {clock_control clock_channel} {
  lappend groups {*}[sink_groups $name $tap_net($name)]
}

# the control region's free registers get a root buffer of their own, so that
# their tree and each gate's tree can be delayed apart
set index [lsearch -index 0 $groups clock_control]
set free_pins [lindex $groups $index 1]
set xs [lmap iterm $free_pins {[$iterm getBBox] xMin}]
set ys [lmap iterm $free_pins {[$iterm getBBox] yMin}]
set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]
set free_root [insert_buffer -buffer_cell $tree_root -load_pins [lmap iterm $free_pins {get_full_name [sta::db_to_sta_pin $iterm]}] -location $location -buffer_name clock_control_free -net_name clock_control_free]
set free_root [sta::sta_to_db_inst $free_root]
lset groups $index 1 [list [$free_root findITerm A]]

# trees below the free root, behind the clock gates and on apb_pclk; the
# channel's five flip-flops hang on their trunk buffer
set tree_nets [list [[$free_root findITerm Y] getNet] [[$block findBTerm apb_pclk] getNet]]
foreach group $groups {
  set inst [[lindex $group 1 0] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_cells -root_buf $tree_root -max_skew $tree_skew
estimate_parasitics -placement

# registers of each group, found again after the tree, and the tile pins
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    dict set register_pins [$inst getName] $pin
  }
}
set members {}
foreach group $groups {
  lassign $group name roots registers
  dict set members $name [lmap iterm $registers {dict get $register_pins [[$iterm getInst] getName]}]
}
set tile_pins [lmap tap $tiles {sta::db_to_sta_pin [lindex $tap 1]}]

# every group waits for the tiles' own trees: delay cells at its root bring
# its registers' mean arrival to that of the tiles' registers, so that the
# whole block stays within its skew
set target [mean [lmap pin $tile_pins {expr {[arrival $pin func_slow] + [tile_mean $pin]}}]]
set delay_buffers {}
for {set round 0} {$round < 40} {incr round} {
  set late 0
  foreach group $groups {
    lassign $group name roots registers
    set gap($name) [expr {$target - [mean [lmap pin [dict get $members $name] {arrival $pin func_slow}]]}]
    if {$gap($name) < $delay_step / 2} {
      continue
    }
    set box [[lindex $roots 0] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set inserted [insert_buffer -buffer_cell $delay_cell -load_pins [lmap iterm $roots {get_full_name [sta::db_to_sta_pin $iterm]}] -location $location -buffer_name ${label}_delay -net_name ${label}_delay]
    lappend delay_buffers [get_full_name $inserted]
    incr late
  }
  if {$late == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach group $groups {
  set name [lindex $group 0]
  puts [format "%-60s %3d registers, %+.1f ps from the tiles' mean arrival" $name [llength [lindex $group 2]] [expr {-$gap($name)}]]
}
puts "[llength $delay_buffers] delay cells"
detailed_placement

# the block level's chains in the order of the leaf nets, as in the tiles
source $flow_dir/scan_order.tcl
set file [open $reports/scan_order.txt w]
foreach chain $own_chains {
  lassign [trace_chain $chain] head flops tail
  lassign [chain_figures $flops] crossing wire longest
  puts [format "chain %d as stitched: %d flip-flops, %d links across leaf nets, %.0f um of links, longest %.1f um" $chain [llength $flops] $crossing $wire $longest]
  set start [centre [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
  set end [centre [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]]
  set ordered [concat {*}[leaf_order [chain_units $flops] $start $end]]
  restitch $head $ordered $tail
  lassign [chain_figures $ordered] crossing wire longest
  set line [format "chain %d: %d flip-flops, %d links across leaf nets, %.0f um of links, longest %.1f um" $chain [llength $ordered] $crossing $wire $longest]
  puts $line
  puts $file $line
}
close $file

# the trunk and the delay cells stay as they are from here on
set_dont_touch [concat [lmap inst $trunk_buffers {$inst getName}] $delay_buffers]
set_dont_touch [lmap net $trunk_nets {$net getName}]

# port budgets now count from the mean clock arrival, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_modes $reports repair
estimate_parasitics -placement

# repair at both corners, hold in both modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
global_connect

# checks
check_legal $reports/cts_legal.rpt
check_supplies

# reports
clock_levels $reports/cts_clock.rpt
report_clock_skew > $reports/cts_skew.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -fields {slew cap fanout} > $reports/cts_paths_$scene.rpt
  report_checks -path_delay min_max -scene $scene -format slack_only
}
report_design_area

write_db $::env(OUTPUT_DB)
