set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_slice/settings.tcl
set_thread_count $backend_threads
set reports $::env(REPORT_DIR)
file mkdir $reports

# both corners in both modes
read_scenes $::env(INPUT_DB) $reports cts

# wires at SS, clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports/cts.rpt

# port budgets now count from the mean clock arrival, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_modes $reports repair
estimate_parasitics -placement

# repair at both corners, hold in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# checks
check_legal $reports/cts_legal.rpt
check_supplies

# reports
report_clock_latency -scenes func_slow > $reports/cts_clock.rpt
report_clock_latency -scenes func_fast >> $reports/cts_clock.rpt
report_clock_skew -scenes func_slow >> $reports/cts_clock.rpt
report_clock_skew -scenes func_fast >> $reports/cts_clock.rpt
report_clock_skew -hold -scenes func_fast >> $reports/cts_clock.rpt
report_design_area >> $reports/cts_clock.rpt
with_output_to_variable latency {report_clock_latency -scenes func_slow}
set insertion ""
foreach {line value} [regexp -all -inline -line {^\s*\S+\s+(\S+) latency$} $latency] {
  if {$insertion eq "" || $value > $insertion} {
    set insertion $value
  }
}
if {$insertion eq ""} {
  fail "no clock latency reported"
}
puts "insertion delay at SS $insertion ps, budget $insertion_budget ps"
if {$insertion > $insertion_budget} {
  fail "the clock tree's insertion delay of $insertion ps exceeds the budget of $insertion_budget ps"
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -fields {slew cap fanout} > $reports/cts_paths_$scene.rpt
  report_checks -path_delay min_max -scene $scene -format slack_only
}

write_db $::env(OUTPUT_DB)
