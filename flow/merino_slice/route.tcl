set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_slice/settings.tcl
set_thread_count $backend_threads
set reports $::env(REPORT_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_scenes $::env(INPUT_DB) $reports route

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells

# global route, which stops on any overflow
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_legal $reports/route_legal.rpt
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -format slack_only
}

# the kit has no antenna rules and no diode cell, so a violation ends the run
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations on the global routes"
}

proc count_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $backend_threads
puts "router violations after detailed route: [count_violations $reports/route_drc.rpt]"

# fill, then the router's rules once more over the filled rows
filler_placement $fill_cells
global_connect
check_legal $reports/route_fill_legal.rpt
check_supplies
detailed_route -check_only -output_drc $reports/route_fill_drc.rpt
puts "router violations after fill: [count_violations $reports/route_fill_drc.rpt]"

# the database and the DEF go out before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(OUTPUT_NETLIST)

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -fields {slew cap fanout} > $reports/route_paths_$scene.rpt
  report_checks -path_delay min_max -scene $scene -format slack_only
}
report_design_area
