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

# the whole column, the block with its tiles as macros, or one tile
set level $::env(LEVEL)
if {$level ni {flat block tile}} {
  fail "level $level is none of flat, block and tile"
}

# the limits hold at SS; at FF the figures are only measured, for the integration notes
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}

# cells in every threshold voltage, the releases that sign-off reads
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $library]} {
      fail "$library cannot be read"
    }
    read_liberty $library
  }
}

if {$level eq "tile"} {
  read_verilog [input_file TILE_NETLIST]
  link_design merino_slice
  read_spef [input_file TILE_SPEF]
  read_sdc [input_file TILE_SDC]
} elseif {$level eq "block"} {
  read_liberty [input_file TILE_LIBERTY]
  read_verilog [input_file BLOCK_NETLIST]
  link_design merino_mac
  read_spef [input_file BLOCK_SPEF]
  read_sdc [input_file BLOCK_SDC]
} else {
  read_verilog [input_file TILE_NETLIST]
  read_verilog [input_file BLOCK_NETLIST]
  link_design merino_mac
  read_spef [input_file BLOCK_SPEF]
  set tile_spef [input_file TILE_SPEF]
  foreach tile [get_cells -filter "ref_name == merino_slice" *] {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $tile_spef
  }
  read_sdc [input_file BLOCK_SDC]
}
set_propagated_clock [all_clocks]

set tiles [get_cells -quiet -filter "ref_name == merino_slice" *]
set expected [dict get {tile 0 block 16 flat 16} $level]
if {[llength $tiles] != $expected} {
  fail "[llength $tiles] tile instances at the $level level, $expected expected"
}

# a clock port that reaches a register, a clock gate or a tile other than
# through a buffer or an inverter has no tree. The tile's operand gate hangs
# on its port ahead of the tree on purpose, and only that gate may.
set early_gates {u_operand_gate.u_icg}
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$level eq "tile" && [get_full_name $cell] in $early_gates} {
      puts "note  [get_full_name $pin] hangs on [get_full_name $port] ahead of the tree"
      continue
    }
    if {$master eq "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} {
      lappend sinks [get_full_name $pin]
    }
  }
  if {[llength $sinks] > 0} {
    fail "no clock tree at the $level level: [get_full_name $port] drives [llength $sinks] clock pins directly, such as [lindex $sinks 0]"
  }
}

# early and late arrival of a clock's rising edge at a pin
proc arrival {clock pin} {
  set text [with_output_to_variable text {report_arrival -digits 3 $pin}; set text]
  set found {}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$late ne "---"} {
        set found [list $early $late]
      }
    }
  }
  if {$found eq ""} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# latest arrival over a set of pins, with the pin, and the earliest late arrival
proc spread {clock pins} {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  foreach pin $pins {
    set late [lindex [arrival $clock $pin] 1]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $pin]
    }
  }
  return [list $latest $latest_pin $earliest $earliest_pin]
}

proc registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_cells -of_objects $pin] ni $::tiles} {
      lappend pins $pin
    }
  }
  return $pins
}

proc judge {ok message} {
  global failures corner
  if {$corner ne "SS"} {
    puts "note  at $corner, $message"
  } elseif {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# late arrivals with the derates of the constraints
set failures 0
if {$level eq "tile"} {
  set pins [registers clk]
  lassign [spread clk $pins] latest latest_pin
  judge [expr {$latest <= 250}] "tile tree: clk reaches [llength $pins] flip-flops by $latest ps at most, budget 250 ps, latest at $latest_pin"
} elseif {$level eq "block"} {
  set pins [lmap tile $tiles {get_pins [get_full_name $tile]/clk}]
  lassign [spread clk $pins] latest latest_pin
  judge [expr {$latest <= 330}] "trunk: clk reaches the 16 tile clock pins by $latest ps at most, budget 330 ps, latest at $latest_pin"

  # the block level's own flip-flops are leaves, balanced to the tiles' leaves
  # rather than to their clock pins, so they share the tiles' insertion limit
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [registers $name]
    lassign [spread $name $pins] latest latest_pin
    judge [expr {$latest <= 595}] "block level: $name reaches [llength $pins] flip-flops of the block level by $latest ps at most, limit 595 ps, latest at $latest_pin"
  }
} else {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [registers $name]
    lassign [spread $name $pins] latest latest_pin earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    judge [expr {$latest <= 595}] "insertion: $name reaches [llength $pins] flip-flops by $latest ps at most, limit 595 ps, latest at $latest_pin"
    judge [expr {$skew <= 100}] [format "skew: %s arrives over %.3f ps, limit 100 ps, earliest at %s" $name $skew $earliest_pin]
  }

  # block-level leaves against the tiles' leaves
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  set block_pins {}
  set tile_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner in $tile_names} {
      lappend tile_pins $pin
    } else {
      lappend block_pins $pin
    }
  }
  if {[llength $block_pins] == 0 || [llength $tile_pins] == 0} {
    fail "clk reaches [llength $block_pins] block-level and [llength $tile_pins] tile flip-flops"
  }
  lassign [spread clk $block_pins] block_latest block_latest_pin block_earliest
  lassign [spread clk $tile_pins] tile_latest tile_latest_pin tile_earliest
  set lowest [expr {min($block_earliest, $tile_earliest)}]
  set highest [expr {max($block_latest, $tile_latest)}]
  judge [expr {$highest - $lowest <= 100}] [format "balance: clk reaches %d block-level flip-flops at %.1f to %.1f ps and %d tile flip-flops at %.1f to %.1f ps, skew %.1f ps over both, limit 100 ps" \
    [llength $block_pins] $block_earliest $block_latest [llength $tile_pins] $tile_earliest $tile_latest [expr {$highest - $lowest}]]
}

if {$failures > 0} {
  puts "clock insertion at the $level level: $failures failed"
  exit 1
}
if {$corner ne "SS"} {
  puts "clock figures at the $level level at $corner: measured"
  exit 0
}
puts "clock insertion at the $level level: passed"
