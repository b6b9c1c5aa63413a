set stack_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $stack_dir] common.tcl]

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
  return $::env($name)
}

proc verdict {failures what} {
  if {$failures > 0} {
    puts "FAIL  $what"
  } else {
    puts "pass  $what"
  }
}

set corner [dict get {slow SS fast FF} $::env(CORNER)]
set report $::env(REPORT)

# two blocks on their models, one above the other at a pitch of the block's
# height. SHIFT_TRACKS moves the upper block sideways by whole tracks of the
# cascade pins' layer, to show that the abutment check catches a misplaced copy.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef [input_file BLOCK_LEF]
read_liberty [input_file BLOCK_LIB]
read_verilog $stack_dir/merino_mac_stack.v
link_design merino_mac_stack

set block [ord::get_db_block]
set lower [$block findInst u_lower]
set upper [$block findInst u_upper]
set width [[$lower getMaster] getWidth]
set height [[$lower getMaster] getHeight]
set pin_layer [lindex [lindex [[$upper findITerm casc_in_valid] getGeometries] 0] 0]
set shift 0
if {[info exists ::env(SHIFT_TRACKS)]} {
  set shift [expr {$::env(SHIFT_TRACKS) * [$pin_layer getPitch]}]
}
$block setDieArea [odb::new_Rect 0 0 [expr {$width + abs($shift)}] [expr {2 * $height}]]
foreach {inst x y} [list $lower 0 0 $upper $shift $height] {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {[info exists ::env(OUTPUT_DEF)]} {
  write_def $::env(OUTPUT_DEF)
}

# each cascade net joins a lower casc_out pin to the upper casc_in pin of the
# same bit, with no wire, and the two shapes meet edge to edge on one layer
# over the same x span
proc shapes {iterm} {
  set found {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    lappend found [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $found
}

set pairs 0
set met 0
set faults {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq "clk"} {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    dict set ends [[$iterm getInst] getName] $iterm
  }
  if {[llength [$net getITerms]] != 2 || ![dict exists $ends u_lower] || ![dict exists $ends u_upper]} {
    lappend faults "$name does not join one lower and one upper pin"
    continue
  }
  set out [dict get $ends u_lower]
  set in [dict get $ends u_upper]
  set out_name [[$out getMTerm] getName]
  set in_name [[$in getMTerm] getName]
  if {![regexp {^casc_out_(.*)$} $out_name -> bit] || $in_name ne "casc_in_$bit"} {
    lappend faults "$name joins $out_name to $in_name"
    continue
  }
  if {[$net getWire] ne "NULL" || [$net getSWires] ne ""} {
    lappend faults "$name has wires"
  }
  set touching 0
  foreach a [shapes $out] {
    foreach b [shapes $in] {
      lassign $a layer_a ax0 ay0 ax1 ay1
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 == $bx0 && $ax1 == $bx1 && $ay1 == $by0} {
        incr touching
      }
    }
  }
  if {$touching == 0} {
    lappend faults "$out_name of the lower block does not meet $in_name of the upper: [shapes $out] against [shapes $in]"
  } else {
    incr met
  }
  incr pairs
}

# every cascade pin of both blocks is in a pair
set cascade 0
foreach mterm [[$lower getMaster] getMTerms] {
  if {[string match casc_out_* [$mterm getName]]} {
    incr cascade
  }
}
if {$cascade == 0 || $pairs != $cascade} {
  lappend faults "$pairs cascade nets for $cascade casc_out pins"
}
foreach fault [lrange $faults 0 9] {
  puts "FAIL  $fault"
}
verdict [llength $faults] "abutment: $met of $pairs cascade pins meet their partners, [llength $faults] faults, upper block shifted by [expr {$shift / 1000.0}] um"

# timing of the crossing on the models, both blocks on one clock
read_sdc $stack_dir/merino_mac_stack.sdc
set endpoints [get_pins u_upper/casc_in_*]
set unconstrained 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
    incr unconstrained
  }
}
set paths [open $report.paths w]
foreach {delay what} {max setup min hold} {
  set worst [find_timing_paths -to $endpoints -path_delay $delay]
  if {[llength $worst] != 1} {
    fail "no $what path across the cascade"
  }
  set slack($what) [get_property $worst slack]
  set start($what) [get_full_name [get_property $worst startpoint]]
  set end($what) [get_full_name [get_property $worst endpoint]]
  puts $paths [with_output_to_variable text {report_checks -to $endpoints -path_delay $delay -fields {slew cap} -digits 2}; set text]
}
close $paths

set file [open $report.rpt w]
puts $file "corner $corner, [llength $endpoints] cascade endpoints, $unconstrained without a check"
foreach what {setup hold} {
  puts $file [format "%-5s worst slack %7.1f ps, %s to %s" $what $slack($what) $start($what) $end($what)]
}
close $file

verdict $unconstrained "$corner: [llength $endpoints] cascade inputs of the upper block timed, $unconstrained without a check"
foreach what {setup hold} {
  verdict [expr {$slack($what) < 0}] [format "%s %s: worst slack %.1f ps at %s" $corner $what $slack($what) $end($what)]
}
if {[llength $faults] > 0 || $unconstrained > 0 || $slack(setup) < 0 || $slack(hold) < 0} {
  puts "stack at $corner: failed, paths in $report.paths"
  exit 1
}
puts "stack at $corner: passed, paths in $report.paths"
