set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $root/flow/$::env(LEVEL)/settings.tcl
set_thread_count 4

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or cannot be read"
  }
  return $::env($name)
}

# inputs
set level $::env(LEVEL)
set corner $::env(CORNER)
set estimate $::env(ESTIMATE)
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "estimate"}]
if {$level ni {merino_slice merino_mac} || $corner ni {SS FF} || $estimate ni {placement global_routing}} {
  fail "LEVEL, CORNER or ESTIMATE is not one of the known values"
}
set side [dict get {SS max FF min} $corner]
set sdc [input_file SDC]
if {![string match *.$::env(MODE).sdc $sdc]} {
  fail "SDC $sdc is not of mode $::env(MODE)"
}
set spef [input_file SPEF]
set database [input_file [expr {$part eq "signoff" ? "SIGNOFF_DB" : "DB"}]]

# one corner, the tile by its view
suppress_message STA 1122
suppress_message STA 1212
set copies 0
foreach file [corner_libraries $corner] {
  # Sign-off reads its own copy of the SEQ files, whose clock gates have no
  # condition on the falling clock arc. With the platform's files OpenROAD
  # stops the clock at every gate in shift mode and most registers go untimed.
  if {$part eq "signoff" && [file exists [input_file SIGNOFF_LIBERTY]$file]} {
    set file $::env(SIGNOFF_LIBERTY)$file
    incr copies
  }
  read_liberty $file
}
if {$part eq "signoff" && $copies == 0} {
  fail "SIGNOFF_LIBERTY holds no copy of the corner's files"
}
if {$level eq "merino_mac"} {
  read_liberty [input_file TILE_LIB]
}
read_db $database

proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}

proc wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$::level eq "merino_slice"} {
    set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
  } else {
    set_routing_layers -signal $::routing_layers
  }
}

# The port budgets keep the reference register that the parasitics loaded
# at read_sdc give them, so each source is timed in a session of its own and
# read in the order of its step (cts.tcl, route.tcl or sign-off).
if {$part eq "signoff"} {
  read_spef $spef
  constrain
  read_spef $spef
} else {
  # placement alone, as the estimate saw it
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$estimate eq "placement"} {
    wire_values
    estimate_parasitics -placement
    constrain
    estimate_parasitics -placement
  } else {
    constrain
    wire_values
    set_global_routing_layer_adjustment $routing_layers $routing_adjustment
    if {$level eq "merino_mac"} {
      set_global_routing_layer_adjustment $upper_layers $upper_adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
}

# classes
proc tile_pin {pin} {
  return [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
}

proc path_class {end start} {
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[$end is_top_level_port]} {
    return output_port
  }
  if {[$start is_top_level_port]} {
    return [expr {[string match scan_in* $start_name] ? "scan_input" : "input_port"}]
  }
  if {[string match */SI $end_name] || ([tile_pin $end] && [string match */scan_in* $end_name])} {
    return scan_link
  }
  if {[string match */D $end_name]} {
    return flop_to_flop
  }
  if {[string match */ENA $end_name]} {
    return clock_gate
  }
  if {[tile_pin $end]} {
    return tile_pin
  }
  fail "$end_name from $start_name fits no class"
}

# worst path to each endpoint, in ps
set slacks {}
foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000] {
  set end [$path_end pin]
  set name [get_full_name $end]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 2] <= $slack} {
    continue
  }
  set start [get_property $path_end startpoint]
  dict set slacks $name [list [get_full_name $start] [path_class $end $start] $slack]
}
if {[dict size $slacks] == 0} {
  fail "no endpoint has a path"
}
set worst [tcl::mathfunc::min {*}[lmap row [dict values $slacks] {lindex $row 2}]]
puts [format "%s: %d endpoints, worst %s slack %.3f ps" $part [dict size $slacks] $side $worst]

# sign-off side
if {$part eq "signoff"} {
  set file [open $::env(OUT).signoff w]
  dict for {name row} $slacks {
    puts $file [join [list $name {*}$row] \t]
  }
  close $file
  exit
}

# Sign-off times in OpenROAD, whose timer differs from the router's by some
# picoseconds on a few cells and on every output budget, and which reads only
# the database schema that sign-off wrote. Its side runs there after this one.
set ::env(PART) signoff
file delete $::env(OUT).signoff
if {[catch {exec openroad -exit [info script] >@ stdout 2>@ stderr} message]} {
  fail "the sign-off session failed: $message"
}
set file [open $::env(OUT).signoff]
set signoff {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name start class slack
  dict set signoff $name [list $start $class $slack]
}
close $file
file delete $::env(OUT).signoff
if {[lsort [dict keys $signoff]] ne [lsort [dict keys $slacks]]} {
  fail "the estimate and sign-off time different endpoints"
}

# table, with start and class of the sign-off path
set moved 0
set file [open $::env(OUT) w]
puts $file [join {endpoint start class estimate_ps signoff_ps} \t]
dict for {name row} $signoff {
  lassign $row start class slack
  lassign [dict get $slacks $name] estimate_start estimate_class estimate_slack
  if {$estimate_start ne $start} {
    incr moved
  }
  puts $file [join [list $name $start $class [format %.3f $estimate_slack] [format %.3f $slack]] \t]
}
puts $file "# [dict size $signoff] endpoints"
close $file
puts "[dict size $signoff] endpoints in $::env(OUT), $moved of them with another worst start under the estimate"
