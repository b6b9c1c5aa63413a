set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

# one corner a session, so that no corner's delays leak into another's model
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
read_libraries $corner
read_db $::env(INPUT_DB)

# abstract: every layer that the tile uses is closed over its whole area, so
# that the block routes across it on M6 and M7 only
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# timing from the constraints without input drivers, since the model would
# otherwise count the clock port's driver into every arc
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name merino_slice_$::env(CORNER) $::env(OUTPUT_LIB)
