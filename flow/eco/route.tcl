set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# The scratch design is read from the DEF: rebuilding wires as special wires
# is known to crash on a design loaded from the database.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

set reroute {}
set file [open $::env(NETS_FILE)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "reroute"} {
    lappend reroute [lindex $words 1]
  }
}
close $file
if {[llength $reroute] == 0} {
  fail "$::env(NETS_FILE) names no net to route"
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(INPUT_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    fail "net $name still has wires"
  }
}

# every other net is held: its wires become special wires of a special
# net, which the routers leave alone and route around
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $reroute} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco: $held nets held, [llength $reroute] to route: $reroute"

# the changed nets within the ECO's layers and the level's own
lassign [split $::env(ECO_LAYERS) -] eco_bottom eco_top
lassign [split $routing_layers -] level_bottom level_top
set tech [ord::get_db_tech]
set bottom [expr {[[$tech findLayer $eco_bottom] getRoutingLevel] > [[$tech findLayer $level_bottom] getRoutingLevel] ? $eco_bottom : $level_bottom}]
set top [expr {[[$tech findLayer $eco_top] getRoutingLevel] < [[$tech findLayer $level_top] getRoutingLevel] ? $eco_top : $level_top}]
set_routing_layers -signal $bottom-$top
global_route -verbose -guide_file $reports/eco_route.guide

set_thread_count $route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set file [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations after the ECO's route: $violations"
if {$violations > 0} {
  fail "$violations router violations, see $reports/eco_route_drc.rpt"
}
write_def $::env(OUTPUT_DEF)
