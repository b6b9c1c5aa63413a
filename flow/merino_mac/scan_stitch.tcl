set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

read_libraries
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# flip-flops by clock port; the stages of each synchronizer form one unit,
# first stage first, so that no chain ends on a first stage and a first
# stage feeds only its own second stage
set units {}
set synchronizers {}
foreach inst [$block getInsts] {
  # spare flip-flops stay off the chains
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    fail "[$inst getName] has no clock port"
  }
  if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> name stage]} {
    dict lappend synchronizers [list $port $name] [list $stage $inst]
    continue
  }
  dict lappend units $port [list $inst]
}
dict for {key stages} $synchronizers {
  lassign $key port name
  dict lappend units $port [lmap stage [lsort -integer -index 0 $stages] {lindex $stage 1}]
}
puts "synchronizers in the chains: [dict size $synchronizers]"

# order a chain by location from its input pin to its output pin: nearest
# neighbour first, then segment reversals while they shorten the chain
proc order_units {units start end} {
  set points {}
  foreach unit $units {
    lappend points [center [lindex $unit 0]]
  }
  set count [llength $units]
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    lappend left $i
  }
  set order {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set k 0
    foreach i $left {
      set d [distance $here [lindex $points $i]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $k
      }
      incr k
    }
    set i [lindex $left $best]
    lappend order $i
    set here [lindex $points $i]
    set left [lreplace $left $best $best]
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set path [list $start {*}[lmap i $order {lindex $points $i}] $end]
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [expr {[distance [lindex $path [expr {$i - 1}]] [lindex $path $i]] + [distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $path [expr {$i - 1}]] [lindex $path $j]] + [distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        if {$after < $before} {
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap i $order {lindex $units $i}]
}

# stitch one chain: an input buffer at the scan input, each flip-flop's
# inverted output into the next one's scan input, the last one into the
# output buffer, whose tie to ground is removed
proc stitch_chain {chain units} {
  global db block
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set start [center [lindex [$input getBPins] 0]]
  set end [center [lindex [$output getBPins] 0]]

  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_input$chain]
  $buffer setLocation [expr {round(0.6 * [$block getDbUnitsPerMicron])}] [lindex $start 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block scan_input${chain}_net]
  [$buffer findITerm Y] connect $net

  set length 0
  set flops 0
  set here $start
  foreach unit [order_units $units $start $end] {
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      set length [expr {$length + [distance $here [center $inst]]}]
      set here [center $inst]
      incr flops
    }
  }
  set length [expr {$length + [distance $here $end]}]

  set driver ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    fail "scan_out\[$chain\] has no output buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      fail "scan_out\[$chain\] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "chain %d: %d flip-flops, %.1f um" $chain $flops [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# chain 64 on clk, chain 65 on apb_pclk
foreach {chain port} {64 clk 65 apb_pclk} {
  if {![dict exists $units $port]} {
    fail "no flip-flop on $port"
  }
  stitch_chain $chain [dict get $units $port]
  dict unset units $port
}
if {[dict size $units] > 0} {
  fail "flip-flops on clocks without a chain: [dict keys $units]"
}

# every scan input driven
set open 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  fail "$open scan inputs are still open"
}

global_connect
detailed_placement
check_legal $::env(REPORT_DIR)/scan_stitch_legal.rpt

write_db $::env(OUTPUT_DB)
