source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow merino_mac settings.tcl]
set_thread_count 4

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
  return $::env($name)
}

# a routed level's wires, extracted as the views extract them
if {[info exists ::env(ROUTED_DB)]} {
  foreach file [corner_libraries SS] {
    read_liberty $file
  }
  read_db [input_file ROUTED_DB]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  write_spef $::env(OUTPUT_SPEF)
  exit
}

set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set side $::env(SIDE)
set sdc [input_file SDC_FILE]
set drivers [input_file DRIVERS_SDC]
set margins [input_file MARGINS_SDC]
set output $::env(OUTPUT)
set driver_point [expr {[info exists ::env(DRIVER)] && $::env(DRIVER)}]
if {[info exists ::env(POINTS)]} {
  set points_file [input_file POINTS]
} else {
  set points_file ""
}
if {[info exists ::env(POINTS_OUT)] && !$driver_point} {
  fail "the sweep points come from the driver's slews, so POINTS_OUT needs DRIVER=1"
}

# cells of the corner, which also give the port drivers on the model's side
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# the routed block with its tiles' netlists and the wires of both
if {$side eq "layout"} {
  read_verilog [input_file TILE_NETLIST]
  read_verilog [input_file BLOCK_NETLIST]
  link_design merino_mac
  set tiles [get_cells -quiet -filter "ref_name == merino_slice" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] tile instances, 16 expected"
  }
  read_spef [input_file BLOCK_SPEF]
  set tile_spef [input_file TILE_SPEF]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }

  # every loaded net annotated
  set unannotated {}
  foreach line [split [with_output_to_variable text {report_parasitic_annotation -report_unannotated}; set text] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string map {\\ {}} $name]]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name cannot be found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded nets without parasitics, such as the one driven by [lindex $unannotated 0]"
  }
} elseif {$side eq "model"} {
  # the model as the one cell of a wrapper with the block's ports
  set library [input_file MODEL_LIB]
  read_liberty $library
  set cell [get_lib_cells -quiet */merino_mac]
  if {[llength $cell] != 1} {
    fail "$library has no cell merino_mac"
  }
  set ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ports $bus $bit
    } elseif {![dict exists $ports $name]} {
      dict set ports $name {}
    }
    dict set directions [lindex [split $name {[}] 0] [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $ports {
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $output].v
  set file [open $wrapper w]
  puts $file "module merino_mac_model ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  merino_mac u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design merino_mac_model
} else {
  fail "side $side is neither layout nor model"
}

# the same constraints on both sides, with the clocks propagated from the
# ports and the budgets counted from the clock edge, since the model has no
# registers to take a mean arrival from. The derates scale the model's delays
# as they scale the cells', while its setup and hold values already hold them.
read_sdc $sdc
set_propagated_clock [all_clocks]

# ports by role
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set resets {rst_n clk u_core_reset_sync apb_presetn apb_pclk u_apb_reset_sync}
set reset_ports [lmap {name clock synchronizer} $resets {set name}]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $reset_ports} {
    lappend data_inputs $name
  }
}
set data_inputs [lsort -dictionary $data_inputs]
set outputs [lsort -dictionary [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}]]

proc port_object {name} {
  return [get_ports [string map {[ \\[ ] \\]} $name]]
}

# the ports' own loads, put back for the driver's point
set port_loads {}
foreach name $outputs {
  dict set port_loads $name [format %.4g [expr {[sta::port_ext_pin_cap [port_object $name] max] * 1e15}]]
}

set file [open $output w]
puts $file "corner $corner side $side"
foreach name $data_inputs {
  puts $file "port input $name"
}
foreach name $outputs {
  puts $file "port output $name"
}

# The resets enter only their synchronizers and the models give them no arc,
# so neither side may time a path from them, and no arc of the model's cell
# may touch their pins.
foreach {name clock synchronizer} $resets {
  puts $file "reset $name $clock $synchronizer"
  foreach end [find_timing_paths -from [port_object $name] -path_delay min_max] {
    puts $file "reset_path $name [get_full_name [$end pin]] [$end min_max]"
  }
  if {$side eq "model"} {
    set pin [get_pins u_block/$name]
    foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
      set from [get_full_name [get_property $edge from_pin]]
      set to [get_full_name [get_property $edge to_pin]]
      if {$from ne $to && [string match u_block/* $from] && [string match u_block/* $to]} {
        puts $file "reset_arc $name $from $to"
      }
    }
  }
}

# Each arc is measured from the block's pins, so a port driver's own delay
# stays out of it. A launching clock's delay at its port is taken from the
# capture side of the input checks: late from the hold checks, early from the
# setup checks.
proc path_arc {end} {
  global launch
  set late [expr {[$end min_max] eq "max"}]
  set arrival [$end data_arrival_time]
  set start [[$end path] start_path]
  set clock [$end target_clk]
  set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  if {[$end is_check]} {
    set clock_path [$end target_clk_path]
    set origin [[$clock_path start_path] arrival]
    set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
    set delay [expr {$arrival - [$start arrival]}]
    set margin [$end margin]
    set crpr [$end check_crpr]
    if {$late} {
      dict set launch $clock early $origin
      return [list setup $clock [expr {$delay + $margin - $latency - $crpr}]]
    }
    dict set launch $clock late $origin
    return [list hold $clock [expr {$latency + $margin - $crpr - $delay}]]
  }
  set when [expr {$late ? "late" : "early"}]
  if {[$end is_output_delay]} {
    if {[get_property [$start pin] is_port]} {
      return [list "combinational $when" $clock [expr {$arrival - [$start arrival]}]]
    }
    set source [get_name [$end source_clk]]
    if {![dict exists $launch $source $when]} {
      fail "no input check gives the $when delay of $source at its port"
    }
    return [list "clock to output $when" $clock [expr {$arrival - [dict get $launch $source $when]}]]
  }
  fail "a path from [get_full_name [$start pin]] to [get_full_name [$end pin]] is neither a check nor an output delay"
}

# each edge at the port on its own, since the models hold a table for each
proc write_arcs {file key direction name} {
  set port [port_object $name]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max]
    } else {
      set ends [find_timing_paths -${edge}_to $port -path_delay min_max]
    }
    foreach end $ends {
      lassign [path_arc $end] kind clock value
      puts $file [format "arc %s %s {%s %s} %s %.3f" $key $name $kind $edge $clock [expr {$value * 1e12}]]
    }
  }
}

# Each clock's insertion to its registers, from the rising edge at its port.
# The model's clock tree arcs are read without derates, so the layout's
# insertion is measured with them taken off and then put back.
proc write_insertion {file key} {
  global side margins
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    if {$side eq "model"} {
      set text [with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}; set text]
    } else {
      set text [with_output_to_variable text {report_clock_latency -clock $clock -digits 3}; set text]
    }
    if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
      fail "no rising latency of $clock in: $text"
    }
    puts $file "insertion $key $clock $early $late"
  }
  source $margins
}

# The sweep sets the slews at the ports and the loads on the outputs. Input
# arcs depend on the clock and data slews, output arcs on the clock slew and
# the load. A key holds the clock slew, the data slew and the load, with a
# dash where the arc does not depend on it.
set launch {}
if {$points_file ne ""} {
  set points {}
  set load_points {}
  set stream [open $points_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(clock_slews|data_slews)((?: -?[0-9.e+-]+)+)$} $line -> axis values]} {
      dict set points $axis $values
      puts $file "points $axis[string trimright $values]"
    } elseif {[regexp {^loads (\S+)((?: -?[0-9.e+-]+)+)$} $line -> name values]} {
      dict set load_points $name $values
      puts $file "points loads $name[string trimright $values]"
    } elseif {[string trim $line] ne ""} {
      fail "$points_file: unparsed line: $line"
    }
  }
  close $stream
  foreach axis {clock_slews data_slews} {
    if {![dict exists $points $axis]} {
      fail "$points_file gives no $axis"
    }
  }
  if {[lsort [dict keys $load_points]] ne [lsort $outputs]} {
    fail "$points_file does not give the loads of exactly the block's outputs"
  }
  set steps [tcl::mathfunc::max {*}[lmap values [dict values $load_points] {llength $values}]]

  set data_objects [lmap name $data_inputs {port_object $name}]
  set clock_objects [lmap name $clock_ports {port_object $name}]
  foreach clock_slew [dict get $points clock_slews] {
    set launch {}
    set_input_transition $clock_slew $clock_objects
    foreach data_slew [dict get $points data_slews] {
      set_input_transition $data_slew $data_objects
      foreach name $data_inputs {
        write_arcs $file "$clock_slew $data_slew -" input $name
      }
    }
    set data_slew [lindex [dict get $points data_slews] end]
    for {set step 0} {$step < $steps} {incr step} {
      set loaded {}
      dict for {name values} $load_points {
        if {$step < [llength $values]} {
          set_load [lindex $values $step] [port_object $name]
          lappend loaded $name [lindex $values $step]
        }
      }
      foreach {name load} $loaded {
        write_arcs $file "$clock_slew $data_slew $load" output $name
      }
    }
    write_insertion $file "$clock_slew - -"
  }
  dict for {name load} $port_loads {
    set_load $load [port_object $name]
  }
}

# Points of one axis to sweep: for each table axis of the model, its index
# values just below and just above what the fabric gives, those between, and
# the midpoint of each step
proc sweep {axes low high} {
  set values {}
  foreach axis $axes {
    set under [lindex $axis 0]
    set over [lindex $axis end]
    foreach value $axis {
      if {$value < $low} {
        set under $value
      }
    }
    foreach value [lreverse $axis] {
      if {$value > $high} {
        set over $value
      }
    }
    set around [lmap value $axis {expr {$value >= $under && $value <= $over ? $value : [continue]}}]
    foreach value $around next [lrange $around 1 end] {
      lappend values $value
      if {$next ne ""} {
        lappend values [expr {($value + $next) / 2.0}]
      }
    }
  }
  return [lsort -real -unique $values]
}

# The driver's point comes last, because a driving cell hides any slew set
# on its port afterwards. Its slews into the ports go with it.
if {$driver_point} {
  source $drivers
  set slews {}
  foreach group {data clock} names [list $data_inputs $clock_ports] {
    set values {}
    foreach name $names {
      set port [port_object $name]
      lappend values [get_property $port slew_min] [get_property $port slew_max]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set slews $group [list $low $high]
    puts $file [format "driver_slews %s %.3f %.3f" $group $low $high]
  }
  set launch {}
  foreach name $data_inputs {
    write_arcs $file "driver driver -" input $name
  }
  foreach name $outputs {
    write_arcs $file "driver driver driver" output $name
  }
  write_insertion $file "driver - -"

  # the sweep around the driver's slews and the ports' own loads
  if {[info exists ::env(POINTS_OUT)]} {
    set stream [open [input_file MODEL_LIB]]
    set text [read $stream]
    close $stream
    set slew_axes {clock {} data {}}
    set load_axes {}
    foreach {- template body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
      foreach {- number variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)\s*;} $body] {
        if {![regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
          fail "the template $template of the model has $variable but no index_$number"
        }
        set values [lsort -real -unique [split [string map {" " ""} $values] ,]]
        if {$variable in {related_pin_transition input_net_transition}} {
          dict lappend slew_axes clock $values
        } elseif {$variable eq "constrained_pin_transition"} {
          dict lappend slew_axes data $values
        } elseif {$variable eq "total_output_net_capacitance"} {
          dict set load_axes $template $values
        } else {
          fail "the template $template of the model has the variable $variable, which the sweep does not set"
        }
      }
    }
    dict for {group axes} $slew_axes {
      if {[llength $axes] == 0} {
        fail "the model has no $group slew index"
      }
    }

    # each output's loads from the tables of its own pin
    set starts [regexp -all -inline -indices {pin\("[^"]+"\)\s*\{} $text]
    lappend starts [list [string length $text] [string length $text]]
    set output_loads {}
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
      set group [string range $text [lindex $start 0] [lindex $next 0]-1]
      regexp {pin\("([^"]+)"\)} $group -> name
      if {$name ni $outputs} {
        continue
      }
      set load [dict get $port_loads $name]
      set axes {}
      foreach {- template} [regexp -all -inline {\w+\((\w+)\)\s*\{} $group] {
        if {[dict exists $load_axes $template]} {
          lappend axes [dict get $load_axes $template]
        }
      }
      dict set output_loads $name [lsort -real -unique [concat [sweep $axes $load $load] $load]]
    }
    foreach name $outputs {
      if {![dict exists $output_loads $name]} {
        fail "the model has no pin $name"
      }
    }

    set stream [open $::env(POINTS_OUT) w]
    foreach group {clock data} {
      puts $stream "${group}_slews [lmap value [sweep [dict get $slew_axes $group] {*}[dict get $slews $group]] {format %g $value}]"
    }
    dict for {name values} $output_loads {
      puts $stream "loads $name [lmap value $values {format %g $value}]"
    }
    close $stream
  }
}

# The registers that each reset reaches in the layout, found by timing it as
# a plain input of its own clock. This drops its exceptions, so it comes last.
if {$side eq "layout"} {
  foreach {name clock synchronizer} $resets {
    set port [port_object $name]
    unset_path_exceptions -from $port
    set_input_delay 0 -clock $clock $port
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set register_clock [$end target_clk]
      set register_clock [expr {$register_clock eq "NULL" ? "none" : [get_name $register_clock]}]
      puts $file "reset_endpoint $name [get_full_name [$end pin]] $register_clock"
    }
  }
}
puts $file "end"
close $file
puts "arcs of the $side at $corner in $output"
