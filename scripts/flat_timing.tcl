set_thread_count 3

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

# placed level: netlist and estimated wires for the flat run
# Liberty is read ahead of the database, or the estimate comes out in other
# units. The estimate then leaves out tie nets, which the flat run allows for.
if {[info exists ::env(PLACED_DB)]} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
  set_thread_count 3
  read_libraries SS
  read_db [input_file PLACED_DB]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  write_verilog -remove_cells $tap_master $::env(NETLIST)
  estimate_parasitics -placement -spef_file $::env(SPEF)
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {$stage ni {final placed}} {
  fail "stage $stage is neither final nor placed"
}
set block_netlist [input_file BLOCK_NETLIST]
set tile_netlist [input_file TILE_NETLIST]
set block_spef [input_file BLOCK_SPEF]
set tile_spef [input_file TILE_SPEF]
set sdc [input_file SDC]
set report $::env(REPORT)

# cells of the corner in every threshold voltage, the releases that sign-off reads
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $library]} {
      fail "$library cannot be read"
    }
    read_liberty $library
  }
}

# both levels, the tiles by their own netlist
read_verilog $tile_netlist
read_verilog $block_netlist
link_design merino_mac

set tiles [get_cells -quiet -filter "ref_name == merino_slice" *]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] tile instances, 16 expected"
}
read_spef $block_spef
foreach tile $tiles {
  read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $tile_spef
}

# port budgets count from the mean clock arrival once the trees are built
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# every loaded net annotated; before routing the estimate leaves tie nets out
proc tied {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match TIE* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    if {[tied $driver]} {
      return 1
    }
  }
  return 0
}

set unannotated {}
set exempt 0
foreach line [split [with_output_to_variable text {report_parasitic_annotation -report_unannotated}; set text] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    continue
  }
  if {$stage eq "placed" && $pin ne "" && [tied $pin]} {
    incr exempt
    continue
  }
  lappend unannotated $name
}

# the earliest arrival at each tile input against the tile's reference
# register, the register nearest the mean arrival, as the tile's own port
# budgets count from it; the drivers are the neighbouring tile, a block
# register or a port through the west strip
if {[info exists ::env(BUDGETS)]} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(g_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> tile]} {
      dict lappend clock_pins $tile $pin
    }
  }
  set file [open $::env(BUDGETS) w]
  puts $file "tile\tport\tdriver\tstart\tarrival_ps"
  foreach tile $tiles {
    set name [get_full_name $tile]
    set middles {}
    foreach pin [dict get $clock_pins $name] {
      lappend middles [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $middles {lindex $item 0}]] / [llength $middles]}]
    set reference [lindex [lsort -real -index 0 [lmap item $middles {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0 1]
    set early [get_property $reference arrival_min_rise]
    foreach port [get_pins -of_objects $tile -filter "direction == input"] {
      set port_name [get_property $port lib_pin_name]
      if {$port_name eq "clk" || [string match scan_en* $port_name]} {
        continue
      }
      set earliest inf
      set start ""
      set inner [get_nets -quiet [string map {[ \\[ ] \\]} $name/$port_name]]
      foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
        set path [lindex [find_timing_paths -path_delay min -through $load -group_path_count 1] 0]
        if {$path eq ""} {
          continue
        }
        foreach edge {rise fall} {
          set at [get_property $load arrival_min_$edge]
          if {$at ne "" && $at < $earliest} {
            set earliest $at
            set start [get_full_name [get_property $path startpoint]]
          }
        }
      }
      if {$start eq ""} {
        continue
      }
      if {[regexp {^(g_slice\[\d+\]\.u_slice)/} $start -> driver_tile]} {
        set driver tile
      } elseif {[get_ports -quiet $start] ne ""} {
        set driver port
      } else {
        set driver register
      }
      puts $file [format "%s\t%s\t%s\t%s\t%.2f" $name $port_name $driver $start [expr {$earliest - $early}]]
    }
  }
  close $file
}

# slack
proc figure {command} {
  set text [with_output_to_variable text $command; set text]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} $text -> value]} {
    fail "no figure in the output of $command: $text"
  }
  return $value
}

set setup_wns [figure {report_worst_slack -max -digits 2}]
set setup_tns [figure {report_tns -max -digits 2}]
set hold_wns [figure {report_worst_slack -min -digits 2}]
set hold_tns [figure {report_tns -min -digits 2}]

set file [open $report w]
puts $file [with_output_to_variable text {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}; set text]
puts $file [with_output_to_variable text {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}}; set text]
close $file

# outcome
if {$stage eq "placed"} {
  puts "note  placed netlists with estimated wires and ideal clocks, not the routed levels; $exempt tie nets without an estimate"
}
set failures 0
foreach {what wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns < 0} {
    puts "FAIL  $corner $mode $what: WNS $wns ps, TNS $tns ps"
    incr failures
  } else {
    puts "pass  $corner $mode $what: WNS $wns ps, TNS $tns ps"
  }
}
if {[llength $unannotated] > 0} {
  puts "FAIL  [llength $unannotated] loaded nets without parasitics, such as the one driven by [lindex $unannotated 0]"
  incr failures
} else {
  puts "pass  every loaded net annotated"
}
if {$failures > 0} {
  puts "flat timing at $corner in $mode: $failures failed, paths in $report"
  exit 1
}
puts "flat timing at $corner in $mode: passed, paths in $report"
