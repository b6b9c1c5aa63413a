set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports
set_thread_count $backend_threads

set ::clock_tree_built 1
read_scenes $::env(INPUT_DB) $reports route

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $routing_layers

# global route; an edge over its capacity ends the run, also one that the
# router passes since it still has free tracks, and the router writes its
# congestion report only when it has such an edge
proc check_congestion {report} {
  if {![file exists $report]} {
    return
  }
  set file [open $report]
  set edges [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$edges > 0} {
    fail "$edges gcell edges over their capacity, see $report"
  }
}
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
check_congestion $reports/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_congestion $reports/route_congestion_repaired.rpt

# the kit has no antenna rules and no diode cell, so a violation ends the run
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations on the global routes"
}

# fill and decap before detailed routing, so that the router sees their metal
filler_placement $fill_cells
global_connect
check_legal $reports/route_legal.rpt
check_supplies

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations after detailed route: $violations"
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations on the detailed routes"
}

# nets between abutted tiles meet pin on pin with no wire, which extraction
# cannot annotate: each gets a wire from one pin's centre to the other's, on
# their layer, which adds no metal beyond the two pins
set abutted 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[$net getWire] ne "NULL" || [llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
    continue
  }
  if {[[$first getBBox] xMin] != [[$second getBBox] xMin]} {
    fail "the abutted pins of [$net getName] do not line up"
  }
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  foreach iterm $iterms {
    set box [$iterm getBBox]
    $encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $encoder end
  incr abutted
}
puts "wires over $abutted pairs of abutted pins"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(OUTPUT_NETLIST)

# timing on extracted wires at both corners in both modes
set_thread_count $backend_threads
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
clock_levels $reports/route_clock.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -fields {slew cap fanout} > $reports/route_paths_$scene.rpt
  report_checks -path_delay min_max -scene $scene -format slack_only
}
report_design_area
