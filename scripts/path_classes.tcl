# worst setup path of each class of a level, at SS in function mode, on a
# stage's database with the flow's estimate of the wires: the table of the
# speed grade's budget runs. A class that matches no path ends the run.
#   LEVEL, DB, REPORT, SDC_DIR; TILE_LIB_SLOW and TILE_LIB_FAST at the block;
#   TREE=1 once the clock tree is built; CORE_PERIOD as the constraints take it
set_thread_count 4

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need LEVEL]
set database [need DB]
set out [need REPORT]
need SDC_DIR
if {$level ni {merino_slice merino_mac}} {
  puts "FAIL  unknown level $level"
  exit 1
}
if {![file readable $database]} {
  puts "FAIL  $database cannot be read"
  exit 1
}

source flow/common.tcl
source flow/$level/settings.tcl
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE) eq "1"}]
set logs [file dirname $out]
file mkdir $logs
read_scenes $database $logs path_classes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# name, then -from and -to as report_checks takes them ("" for any)
if {$level eq "merino_slice"} {
  set classes {
    {"casc_in to the cascade adder"          {get_ports casc_in_*}                    {get_cells u_cascade_add.c1_*}}
    {"cascade adder, align and add"           {get_cells u_cascade_add.c1_*}           {get_cells u_cascade_add.c2_*}}
    {"cascade adder, normalize and round"     {get_cells u_cascade_add.c2_*}           {get_cells u_cascade_add.out_*}}
    {"cascade adder to casc_out"              {}                                       {get_ports casc_out_*}}
    {"operand capture"                        {get_ports op_*}                         {}}
    {"decode and multiply"                    {}                                       {get_cells u_product_path.s1_*}}
    {"alignment and reduction"                {}                                       {get_cells u_product_path.u_align_reduce.*}}
    {"conversion"                             {}                                       {get_cells u_product_path.u_convert.*}}
    {"conversion to the cascade adder"        {get_cells u_product_path.u_convert.*}   {get_cells u_cascade_add.c1_*}}
    {"bank write"                             {}                                       {get_cells g_bank*}}
    {"bank read"                              {get_cells g_bank*}                      {}}
    {"control chains in"                      {get_ports {down_in_* up_in_*}}          {}}
    {"control chains out"                     {}                                       {get_ports {down_out_* up_out_*}}}
  }
} else {
  set classes {
    {"pl_* to the preload sequencer"          {get_ports pl_*}                         {}}
    {"preload sequencer to pl_*"              {}                                       {get_ports pl_*}}
    {"broadcast up the column"                {}                                       {get_pins */up_in_*}}
    {"down the column"                        {}                                       {get_pins */down_in_*}}
    {"cascade between tiles"                  {}                                       {get_pins */casc_in_*}}
    {"casc_in_* to tile 0"                    {get_ports casc_in_*}                    {}}
    {"accumulator"                            {}                                       {get_cells u_ctrl.u_accumulator.*}}
    {"res_*"                                  {}                                       {get_ports res_*}}
    {"casc_out_*"                             {}                                       {get_ports casc_out_*}}
    {"op_* to the tiles"                      {get_ports op_*}                         {}}
    {"APB crossing, apb_pclk to clk"          {get_clocks apb_pclk}                    {get_clocks clk}}
    {"APB crossing, clk to apb_pclk"          {get_clocks clk}                         {get_clocks apb_pclk}}
  }
}

set report [open $out w]
set line [format "%-38s %9s %7s  %s" class "slack ps" failing "worst path"]
puts $report $line
puts $line
set empty 0
foreach class $classes {
  lassign $class name from to
  set args [list -path_delay max -scene func_slow]
  if {$from ne ""} {
    lappend args -from [eval $from]
  }
  if {$to ne ""} {
    lappend args -to [eval $to]
  }
  set paths [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    set line [format "%-38s %9s %7s  %s" $name - - "no path"]
    incr empty
  } else {
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr failing
      }
    }
    set line [format "%-38s %9.1f %7d  %s -> %s" $name [get_property $worst slack] $failing \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  puts $report $line
  puts $line
}
close $report
if {$empty > 0} {
  puts "FAIL  $empty classes match no path, see $out"
  exit 1
}
