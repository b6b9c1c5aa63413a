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

# abstract: every layer that the tile uses is closed over its whole area, so
# that the block routes across it on M6 and M7 only
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# timing from the constraints without input drivers, since the model would
# otherwise count the clock port's driver into every arc. The tree is built,
# so the clock is propagated and the model carries its latency.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name merino_slice_$::env(CORNER) $::env(OUTPUT_LIB)
