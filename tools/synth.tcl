set sources [lassign $argv level]
if {$level ni {merino_slice merino_mac}} {
  error "usage: synth.tcl merino_slice|merino_mac RTL_FILES..."
}

# results in build/LEVEL, or in SYNTH_OUT where it is set
set out build/$level
if {[info exists ::env(SYNTH_OUT)] && $::env(SYNTH_OUT) ne ""} {
  set out $::env(SYNTH_OUT)
}
file mkdir $out
set_thread_count 4

# slow corner, LVT first
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the tile is hardened apart and stands in the block by its ports
if {$level eq "merino_mac"} {
  read_rtl -blackbox merino_slice
}
read_rtl -top $level {*}$sources

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the layout keeps the buffer trees built here
set_layout_estimate -figures {hand_over 0}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# port budgets count from the registers' mean clock arrival, so the clocks arrive at 0 here
set_clock_latency 0 [all_clocks]

# keep every clock gate of merino_clock_gate, an always open one too
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages
report_estimate > $out/synth_estimate.txt

write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_timing.txt

# cell counts, with the SLVT share that the leakage budget limits
set count [dict create cells 0 flip_flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 LVT 0 RVT 0 SLVT 0 tiles 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {$name eq "merino_slice"} {
    dict incr count tiles
    continue
  }
  dict incr count cells
  switch -glob $name {
    DFF* - SDF* - ASYNC_DFF* {dict incr count flip_flops}
    DHL* - DLL* {dict incr count latches}
    ICG* {dict incr count clock_gates}
    BUF* - HB* {dict incr count buffers}
    INV* {dict incr count inverters}
  }
  switch -glob $name {
    *_ASAP7_75t_L {dict incr count LVT}
    *_ASAP7_75t_R {dict incr count RVT}
    *_ASAP7_75t_SL {dict incr count SLVT}
  }
}
set report [open $out/synth_counts.txt w]
dict for {key value} $count {
  puts $report [format "%-12s %8d" $key $value]
}
set slvt_share [expr {100.0 * [dict get $count SLVT] / max(1, [dict get $count cells])}]
puts $report [format "%-12s %8.1f %%" slvt_share $slvt_share]
puts $report [format "%-12s %8.1f ps" ideal_slack [worst_slack -max]]
close $report

# the leakage budget allows 28% over both levels, and the tiles weigh sixteen times
if {$slvt_share > 28.0} {
  flow_warning [format "SLVT share %.1f%% is above 28%%" $slvt_share]
}
