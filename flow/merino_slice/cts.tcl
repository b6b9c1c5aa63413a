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

# operand gate on the clock port
# The operand registers capture the west pins behind their own gate, which the
# tree puts two levels below a leaf, so they were the latest sinks and every
# operand input needed hold delay in the tile and again in the block. Hung on
# the port ahead of the root buffer, the gate clocks them early instead.
set operand_gate [[ord::get_db_block] findInst u_operand_gate.u_icg]
set gate_clock [$operand_gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect [[[ord::get_db_block] findBTerm clk] getNet]

# scan chains in the order of the leaf nets, one band of leaf groups a chain
# from the south, since the hold repair would otherwise buffer every link
# whose capturing flip-flop hangs on a later leaf
source $flow_dir/scan_order.tcl
set chains {}
set units {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set traced [trace_chain $chain]
  lappend chains $traced
  lassign [chain_figures [lindex $traced 1]] crossing wire longest
  puts [format "chain %d as stitched: %d flip-flops, %d links across leaf nets, %.0f um of links, longest %.1f um" $chain [llength [lindex $traced 1]] $crossing $wire $longest]
  lappend units {*}[chain_units [lindex $traced 1]]
}

set group_y {}
foreach unit $units {
  dict lappend group_y [leaf_net [lindex $unit 0]] [lindex [centre [lindex $unit 0]] 1]
}
set keyed {}
foreach unit $units {
  set ys [dict get $group_y [leaf_net [lindex $unit 0]]]
  lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] [lindex [centre [lindex $unit 0]] 1] $unit]
}
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -real -index 0 $keyed]
set total [llength [concat {*}[lmap item $keyed {lindex $item 2}]]]

# leaf nets below the operand gate
set operand_leaves {}
set frontier [list [[$operand_gate findITerm GCLK] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend operand_leaves [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

set file [open $reports/scan_order.txt w]
set lengths {}
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set band {}
  set length 0
  while {$length < $target && $next < [llength $keyed]} {
    set unit [lindex $keyed $next 2]
    lappend band $unit
    incr length [llength $unit]
    incr next
  }
  lappend lengths $length
  lassign [lindex $chains $chain] head flops tail
  set block [ord::get_db_block]
  set start [centre [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
  set end [centre [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]]
  # a band's operand registers lead its chain, since they are clocked
  # earliest and so ask the least hold of the scan input
  set leading {}
  set rest {}
  foreach unit $band {
    if {[leaf_net [lindex $unit 0]] in $operand_leaves} {
      lappend leading $unit
    } else {
      lappend rest $unit
    }
  }
  if {[llength $leading] > 0 && [llength $rest] > 0} {
    set toward [mean_point [lmap unit $rest {centre [lindex $unit 0]}]]
    set ordered [concat {*}[leaf_order $leading $start $toward]]
    set ordered [concat $ordered {*}[leaf_order $rest [centre [lindex $ordered end]] $end]]
  } else {
    set ordered [concat {*}[leaf_order $band $start $end]]
  }
  restitch $head $ordered $tail
  lassign [chain_figures $ordered] crossing wire longest
  set line [format "chain %d: %d flip-flops, %d links across leaf nets, %.0f um of links, longest %.1f um" $chain [llength $ordered] $crossing $wire $longest]
  puts $line
  puts $file $line
  lset chains $chain 1 $ordered
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 || $next != [llength $keyed]} {
  fail "chain lengths $lengths leave [expr {[llength $keyed] - $next}] units over"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain 1] {
    puts $file "$chain $position [$flop getName]"
    incr position
  }
}
close $file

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
