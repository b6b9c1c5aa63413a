set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_slice/settings.tcl
set_thread_count $backend_threads

# one corner a session, so that no corner's delays leak into another's model
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(INPUT_DB)

# abstract: the tile's own shapes within 0.5 um of its edges, and every layer
# that the tile uses closed over the rest. Closing a layer up to the edge would
# leave the block only V5 and V6 stacks to reach the edge pins, 0.096 um apart.
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -edge_detail 0.5 $::env(OUTPUT_LEF)
}

# timing from the constraints without input drivers, since the model would
# otherwise count the clock port's driver into every arc. The tree is built,
# so the clock is propagated and the model carries its latency.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name merino_slice_$::env(CORNER) $::env(OUTPUT_LIB)

# mean clock arrival at the registers
# The view gives only the earliest and latest register, and the operand
# registers are clocked well ahead of the rest, so the block balances its own
# registers to this mean rather than to the middle of the two.
if {[info exists ::env(OUTPUT_ARRIVAL)]} {
  set file [open $::env(OUTPUT_ARRIVAL) w]
  puts $file [format "mean %.3f" [mean_clock_arrival clk]]
  close $file
}
