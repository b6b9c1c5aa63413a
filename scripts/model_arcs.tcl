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
set output $::env(OUTPUT)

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
source $drivers
set_propagated_clock [all_clocks]

# the asynchronous resets are bounded without clock latency, which a model
# cannot carry. It gives them a setup arc against their synchronizers' clock,
# so both sides time them as plain inputs of that clock.
foreach {name clock} {rst_n clk apb_presetn apb_pclk} {
  unset_path_exceptions -setup -from [get_ports $name]
  set_input_delay 0 -clock $clock [get_ports $name]
}

# each port's worst late and early path as JSON, then each clock's insertion
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $output w]
puts $file "corner $corner side $side"
foreach direction {input output} {
  set names {}
  foreach port [get_ports -filter "direction == $direction" *] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {$name in $clock_ports} {
      continue
    }
    set port [get_ports [string map {[ \\[ ] \\]} $name]]
    if {$direction eq "input"} {
      set report [with_output_to_variable text {report_checks -from $port -path_delay min_max -format json -digits 3}; set text]
    } else {
      set report [with_output_to_variable text {report_checks -to $port -path_delay min_max -format json -digits 3}; set text]
    }
    puts $file "port $direction $name"
    puts $file [string trim $report]
  }
}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {$side eq "model"} {
    set text [with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}; set text]
  } else {
    set text [with_output_to_variable text {report_clock_latency -clock $clock -digits 3}; set text]
  }
  if {![regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
    fail "no rising latency of $clock in: $text"
  }
  puts $file "insertion $clock $early $late"
}
puts $file "end"
close $file
puts "arcs of the $side at $corner in $output"
