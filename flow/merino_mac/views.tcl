set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl
set_thread_count $backend_threads

# one corner a session, the tiles by their own view of the same corner, so
# that no corner's delays leak into another's model
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_liberty $::env(TILE_LIB)
read_db $::env(INPUT_DB)

# abstract with the same edge detail as the tile's, so that the routing
# column reaches the west pins as the block reaches the tile's
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -edge_detail 0.5 $::env(OUTPUT_LEF)
}

if {[info exists ::env(OUTPUT_NETLIST)]} {
  write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(OUTPUT_NETLIST)
}

# wires as the routing stage extracts them. The kit's rules have one corner,
# so one file serves all three.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
if {[info exists ::env(OUTPUT_SPEF)]} {
  write_spef $::env(OUTPUT_SPEF)
}

# constraints with the port budgets resolved against this layout's clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(OUTPUT_SDC)]} {
  write_sdc $::env(OUTPUT_SDC)
}

# the model from the constraints without input drivers, since it would
# otherwise count the clock port's driver into every arc
if {[info exists ::env(OUTPUT_LIB)]} {
  write_timing_model -library_name merino_mac_$::env(CORNER) $::env(OUTPUT_LIB)

  # The constraints leave the resets without arcs, since they enter only
  # their synchronizers. Liberty has no pin attribute for an asynchronous
  # reset of a macro, so the written file gets a defined one on both pins.
  set stream [open $::env(OUTPUT_LIB)]
  set text [read $stream]
  close $stream
  foreach {name clock} {rst_n clk apb_presetn apb_pclk} {
    if {[regexp "related_pin\\s*:\\s*\"$name\"" $text]} {
      fail "the model has an arc related to $name"
    }
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
      fail "the model has no pin $name"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {[string first "timing()" [string range $text $start $end]] >= 0} {
      fail "the model has a timing group in the pin $name"
    }
    set direction [string first "direction : input;" $text $start]
    if {$direction < 0 || $direction > $end} {
      fail "the pin $name of the model is not an input"
    }
    set position [expr {$direction + [string length "direction : input;"]}]
    set text "[string range $text 0 $position-1]\n      async_reset : \"active low, synchronized to $clock\";[string range $text $position end]"
  }
  if {![regsub {\nlibrary \([^\n]*\{\n} $text "&  define (async_reset, pin, string);\n" text]} {
    fail "the model has no library group"
  }
  set text "/* rst_n and apb_presetn marked as asynchronous resets after writing, by flow/merino_mac/views.tcl */\n$text"
  set stream [open $::env(OUTPUT_LIB) w]
  puts -nonewline $stream $text
  close $stream
}
