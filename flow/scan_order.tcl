# scan chains in the order of the clock tree's leaf nets, so that a link
# joins two flip-flops on one leaf net wherever a chain's length allows

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# the one cell input on a net, other than a scan input, on the way from a port
proc pins_of {iterms kind} {
  set found {}
  foreach iterm $iterms {
    if {[$iterm is${kind}Signal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc single_load {net} {
  set loads [pins_of [$net getITerms] Input]
  if {[llength $loads] != 1} {
    fail "[$net getName] has [llength $loads] loads on the way to a chain"
  }
  return [lindex $loads 0]
}

# a chain as stitched: the net into its first scan input, its flip-flops in
# order, and the input of the buffer that drives its output port
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set load [single_load $net]
  while {[[$load getMTerm] getName] ne "SI"} {
    set net [[lindex [pins_of [[$load getInst] getITerms] Output] 0] getNet]
    set load [single_load $net]
  }
  set head $net

  # back from the output port through its buffers to the last flip-flop
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while {1} {
    set drivers [pins_of [$net getITerms] Output]
    if {[llength $drivers] != 1} {
      fail "scan_out\[$chain\] is not driven through buffers from a flip-flop"
    }
    set driver [[lindex $drivers 0] getInst]
    if {[$driver findITerm SI] ne "NULL"} {
      break
    }
    set tail [lindex [pins_of [$driver getITerms] Input] 0]
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    fail "scan_out\[$chain\] has no output buffer"
  }

  set flops {}
  set inst [$load getInst]
  while {1} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq [$tail getNet]} {
      break
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [$inst getName] feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[llength $flops] > 100000} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  return [list $head $flops $tail]
}

# flip-flops as units that stay together: the stages of a synchronizer,
# first stage first, so that no chain ends on a first stage
proc chain_units {flops} {
  set units {}
  set stages {}
  foreach inst $flops {
    if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> name stage]} {
      dict lappend stages $name [list $stage $inst]
    } else {
      lappend units [list $inst]
    }
  }
  dict for {name list} $stages {
    lappend units [lmap stage [lsort -integer -index 0 $list] {lindex $stage 1}]
  }
  return $units
}

# a path from start to end through the points: nearest neighbour first, then
# segment reversals while they shorten it
proc path_order {points start end} {
  set count [llength $points]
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
  return $order
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# units grouped by the leaf net of their first flip-flop; the groups in a
# short path from start to end, and the units of each group in a short path
# from where the last group ended towards the next group
proc leaf_order {units start end} {
  set groups {}
  foreach unit $units {
    dict lappend groups [leaf_net [lindex $unit 0]] $unit
  }
  set names [dict keys $groups]
  set centres [lmap name $names {mean_point [lmap unit [dict get $groups $name] {centre [lindex $unit 0]}]}]
  set tour [path_order $centres $start $end]

  set ordered {}
  set here $start
  for {set k 0} {$k < [llength $tour]} {incr k} {
    set members [dict get $groups [lindex $names [lindex $tour $k]]]
    if {$k + 1 < [llength $tour]} {
      set toward [lindex $centres [lindex $tour [expr {$k + 1}]]]
    } else {
      set toward $end
    }
    set points [lmap unit $members {centre [lindex $unit 0]}]
    foreach i [path_order $points $here $toward] {
      lappend ordered [lindex $members $i]
    }
    set here [centre [lindex $ordered end end]]
  }
  return $ordered
}

# the chain joined again in the new order: the head net into the first scan
# input, each inverted output into the next scan input, the last one into
# the output buffer
proc restitch {head flops tail} {
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail connect $net
}

# links that join flip-flops on different leaf nets, and their length in um
proc chain_figures {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set crossing 0
  set wire 0
  set longest 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    if {[leaf_net $a] ne [leaf_net $b]} {
      incr crossing
    }
    set d [distance [centre $a] [centre $b]]
    incr wire $d
    set longest [expr {max($longest, $d)}]
  }
  return [list $crossing [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}
