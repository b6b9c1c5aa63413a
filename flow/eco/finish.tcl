set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set reports $::env(REPORT_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# The DEF lists the supply pins first, where the base's database holds them
# last, and the abstract is written in database order. They are made again
# at the end, so that the ECO's abstract stays byte for byte the base's.
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  lappend supplies [list [$bterm getName] [$bterm getNet] [$bterm getSigType] [$bterm getIoType] [$bterm isSpecial] $pins]
  odb::dbBTerm_destroy $bterm
}
foreach supply $supplies {
  lassign $supply name net type direction special pins
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType $direction
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# dont_touch of the base, which the DEF does not carry
set file [open $::env(DONT_TOUCH_FILE)]
set restored 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr restored
}
close $file
puts "eco: $restored instances and nets dont_touch again"

# wiring that the trim kept only because it lies above the ECO's layers
set idle {}
set file [open $::env(IDLE_FILE)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^idle (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2]} {
    fail "$::env(IDLE_FILE): unread line $line"
  }
  dict lappend idle $name [list $layer $x1 $y1 $x2 $y2]
}
close $file

# The router's rules over the whole layout. A dead end on such wiring, or
# where a via joins it to its net, is listed but not counted: the frozen
# layers keep it, and it joins its net at one end.
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set dbu [$block getDbUnitsPerMicron]
set file [open $reports/eco_final_drc.rpt]
set text [read $file]
close $file
set violations 0
set frozen {}
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
set found [regexp -all -inline $pattern $text]
if {[llength $found] / 8 != [regexp -all -line {^violation type:} $text]} {
  fail "unread violations in $reports/eco_final_drc.rpt"
}
foreach {match type sources x1 y1 x2 y2 layer} $found {
  set excepted 0
  if {$type eq "DeadEnd" && [regexp {^net:(\S+)$} [string trim $sources] -> name] && [dict exists $idle $name]} {
    set x [expr {round($x1 * $dbu)}]
    set y [expr {round($y1 * $dbu)}]
    foreach shape [dict get $idle $name] {
      lassign $shape on left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set excepted 1
      }
    }
  }
  if {$excepted} {
    lappend frozen "$name $layer ($x1, $y1)"
  } else {
    incr violations
  }
}
puts "router violations in the ECO's layout: $violations"
if {[llength $frozen] > 0} {
  puts "dead ends on wiring above the ECO's layers that the trim kept: [llength $frozen], [join $frozen {, }]"
}
if {$violations > 0} {
  fail "$violations router violations, see $reports/eco_final_drc.rpt"
}

write_db $::env(OUTPUT_DB)
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(OUTPUT_NETLIST)
