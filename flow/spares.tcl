# spare cells: islands of tied gates and flip-flops in the base layers, so
# that a logic fix after tape-out changes metal only. The floorplan chapter,
# section "Spare cells", derives the mix, the grid and the area.
#
# An island is a list {name x y rows}: its centre in um and two rows of
# cells, the lower first. A cell is a master's base name, such as NAND2x1,
# completed with the level's spare flavour; a flip-flop may name its clock
# port after a colon (SDFHx1:apb_pclk), and takes clk otherwise.
#
# Every input is tied through the island's own tie cells, never straight to
# a rail, so that a reconnection is a metal change; outputs stay open. The
# gates and tie cells are dont_touch, which keeps them out of repair, hold
# fixing and resizing. The flip-flops are not, since a dont_touch sink stops
# the tree builder, and they hang on their clock so that the tree builder
# takes them with the sinks around them. Every spare is fixed (FIRM) where it is
# created, and the rest of the placement is legalized around it.

# the instance name's part for each function, and the inputs tied high
array set spare_kind {
  INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21
  AO22 mux XOR2 xor2 SDFH dff TIEHI tiehi TIELO tielo
}
array set spare_high_inputs {NAND2 {A B} AOI21 {} OAI21 {}}

proc spare_master {base} {
  global spare_vt
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    fail "no spare cell ${base}_ASAP7_75t_$spare_vt"
  }
  return $master
}

# the placed extents of the fixed cells on a row, in dbu
proc row_obstacles {block row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# the rows under a point, as {row ...} sorted from the south
proc rows_at {block x} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      lappend found [list [$box yMin] $row]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# the first free start at or after x on a row for a width, on its site grid
proc free_start {row obstacles x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $obstacles {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set x [expr {$origin + int(ceil(double($to - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

proc insert_spare_island {island} {
  global spare_kind spare_high_inputs spare_islands_placed
  lassign $island name cx cy rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($cx * $dbu)}]
  set y [expr {round($cy * $dbu)}]

  # the two rows nearest the centre, the lower one below it
  set column [rows_at $block $x]
  if {[llength $column] < 2} {
    fail "spare island $name at ($cx, $cy) lies on no pair of rows"
  }
  set best ""
  for {set i 0} {$i < [llength $column] - 1} {incr i} {
    set lower [lindex $column $i]
    set upper [lindex $column [expr {$i + 1}]]
    if {[[$upper getBBox] yMin] != [[$lower getBBox] yMax]} {
      continue
    }
    set distance [expr {abs([[$lower getBBox] yMax] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $lower $upper]
    }
  }
  if {$best eq ""} {
    fail "spare island $name at ($cx, $cy) has no two abutting rows"
  }
  lassign $best -> lower upper

  # the tie cells come first, so that every other cell finds its nets
  set cells {}
  foreach row_cells $rows row [list $lower $upper] {
    foreach cell $row_cells {
      lassign [split $cell :] base clock
      lappend cells [list $base $clock $row]
    }
  }
  foreach base {TIEHI TIELO} {
    if {[lsearch -index 0 $cells ${base}x1] < 0} {
      fail "spare island $name has no ${base}x1"
    }
  }

  # each row's cells side by side, centred on the island's centre
  set placed {}
  foreach row [list $lower $upper] {
    set members [lsearch -all -inline -index 2 $cells $row]
    set width 0
    foreach member $members {
      incr width [[spare_master [lindex $member 0]] getWidth]
    }
    set start [free_start $row [row_obstacles $block $row] [expr {$x - $width / 2}] $width]
    if {$start eq ""} {
      fail "spare island $name: no room for [expr {double($width) / $dbu}] um on row [$row getName]"
    }
    foreach member $members {
      lassign $member base clock
      set master [spare_master $base]
      regexp {^([A-Z]+[0-9]*)} $base -> function
      if {![info exists spare_kind($function)]} {
        fail "spare cell $base has no kind"
      }
      set kind $spare_kind($function)
      set index 0
      while {[$block findInst spare_${name}_$kind$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master spare_${name}_$kind$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $start [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr start [$master getWidth]
      lappend placed [list $inst $function $clock]
    }
  }

  # tie nets
  foreach item $placed {
    lassign $item inst function
    if {$function eq "TIEHI"} {
      set one [odb::dbNet_create $block spare_${name}_one]
      [$inst findITerm H] connect $one
    } elseif {$function eq "TIELO"} {
      set zero [odb::dbNet_create $block spare_${name}_zero]
      [$inst findITerm L] connect $zero
    }
  }

  # inputs on the tie nets, clocks on their port's net
  foreach item $placed {
    lassign $item inst function clock
    if {$function in {TIEHI TIELO}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$function eq "SDFH" && $pin eq "CLK"} {
        if {$clock eq ""} {
          set clock clk
        }
        set port [$block findBTerm $clock]
        if {$port eq "NULL"} {
          fail "spare flip-flop [$inst getName] names no clock port $clock"
        }
        $iterm connect [$port getNet]
      } elseif {[info exists spare_high_inputs($function)] && $pin in $spare_high_inputs($function)} {
        $iterm connect $one
      } else {
        $iterm connect $zero
      }
    }
    if {$function ne "SDFH"} {
      $inst setDoNotTouch 1
    }
  }
  foreach item $placed {
    lassign $item inst function
    if {$function in {TIEHI TIELO}} {
      $inst setDoNotTouch 1
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  incr spare_islands_placed
  return [llength $placed]
}

# every island of the level, then the supplies of the new cells
proc insert_spares {islands report} {
  global spare_islands_placed
  set spare_islands_placed 0
  set count 0
  foreach island $islands {
    incr count [insert_spare_island $island]
  }
  global_connect
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report w]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      set box [$inst getBBox]
      puts $file [format "%-28s %-24s %9.3f %9.3f" [$inst getName] [$master getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  close $file
  puts [format "spares: %d cells in %d islands, %.3f um2" $count $spare_islands_placed $area]
}
