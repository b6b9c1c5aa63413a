set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set reports $::env(REPORT_DIR)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# dont_touch of the base, which the DEF does not carry
set file [open $::env(DONT_TOUCH_FILE)]
set restored 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr restored
}
close $file
puts "eco: $restored instances and nets dont_touch again"

# the router's rules over the whole layout
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set file [open $reports/eco_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations in the ECO's layout: $violations"
if {$violations > 0} {
  fail "$violations router violations, see $reports/eco_final_drc.rpt"
}

write_db $::env(OUTPUT_DB)
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(OUTPUT_NETLIST)
