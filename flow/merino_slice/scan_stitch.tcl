set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_slice/settings.tcl
set_thread_count $backend_threads
set reports $::env(REPORT_DIR)
file mkdir $reports

read_libraries
read_db $::env(INPUT_DB)
read_constraints $::env(SDC_FILE) $reports/scan_stitch_sdc.log
set block [ord::get_db_block]

# scan flip-flops by their centres, south to north
set flops {}
foreach inst [$block getInsts] {
  # spare flip-flops stay off the chains
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  fail "only $count scan flip-flops for $scan_chains chains"
}

# one band of rows a chain, with equal lengths. Inside a band the chain runs
# east along its lowest strip, west along the next and so on, so that an even
# number of strips brings it back to the west edge where its pins are.
set dbu [$block getDefUnits]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set band_height [expr {double([lindex $band end 0] - [lindex $band 0 0]) / $dbu}]
  set strips [expr {max(2, 2 * round($band_height / (2 * $scan_strip_height)))}]
  set order {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set size [expr {$length / $strips + ($strip < $length % $strips)}]
    set row [lsort -integer -index 1 [lrange $band $start [expr {$start + $size - 1}]]]
    if {$strip % 2 == 1} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 2]
    }
    incr start $size
  }

  # a chain must not end on a synchronizer's first stage, whose output would
  # then leave the tile unsynchronized
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    fail "chain $chain holds only first stages of synchronizers"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
    puts "chain $chain: moved [[lindex $order end] getName] to the end"
  }
  lappend chains $order
}

# stitching
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set ties {}
set chain 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set position 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net $flop QN "scan_chain${chain}_$position"]
    incr position
  }

  # the port keeps its buffer, which the tie cell fed until now
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [[$iterm getNet] getName]
      lappend ties $tie
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr chain
}

# tie cells left without a load
foreach name [lsort -unique $ties] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    puts "removed [$driver getName], which tied the scan outputs low"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# report
set file [open $reports/scan_chains.txt w]
set chain 0
foreach order $chains {
  set wire 0.0
  lassign [centre [$block findBTerm "scan_in\[$chain\]"]] x y
  foreach object [concat $order [list [$block findBTerm "scan_out\[$chain\]"]]] {
    lassign [centre $object] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set line [format "chain %d: %d flip-flops, %.0f um from scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] [expr {$wire / $dbu}] $chain $chain]
  puts $line
  puts $file $line
  incr chain
}
set chain 0
foreach order $chains {
  set position 0
  foreach flop $order {
    puts $file "$chain $position [$flop getName]"
    incr position
  }
  incr chain
}
close $file

# a buffer on every port, then electrical repair of the new nets and legal places
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_legal $reports/scan_stitch_legal.rpt
check_supplies

write_db $::env(OUTPUT_DB)
