set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
source [file dirname $flow_dir]/tools/net_layers.tcl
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
set extend {}
set file [open $::env(NETS_FILE)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    reroute {
      lappend reroute [lindex $words 1]
    }
    extend {
      lappend extend [lindex $words 1]
    }
  }
}
close $file
set routed [concat $reroute $extend]
if {[llength $routed] == 0} {
  fail "$::env(NETS_FILE) names no net to route"
}
foreach name $routed {
  if {[$block findNet $name] eq "NULL"} {
    fail "no net $name in $::env(INPUT_DEF)"
  }
}
foreach name $reroute {
  if {[[$block findNet $name] getWire] ne "NULL"} {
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
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco: $held nets held, [llength $reroute] to route whole: $reroute"
puts "eco: [llength $extend] to extend from their wires: $extend"

# The changed nets keep to the ECO's layers and the level's own. While the
# extensions are routed, the level's range stays the design's, since the
# router routes anew any net with wire above it, and an extended net keeps
# its wire on every layer.
lassign [split $::env(ECO_LAYERS) -] eco_bottom eco_top
lassign [split $routing_layers -] level_bottom level_top
set tech [ord::get_db_tech]
set bottom [expr {[[$tech findLayer $eco_bottom] getRoutingLevel] > [[$tech findLayer $level_bottom] getRoutingLevel] ? $eco_bottom : $level_bottom}]
set top [expr {[[$tech findLayer $eco_top] getRoutingLevel] < [[$tech findLayer $level_top] getRoutingLevel] ? $eco_top : $level_top}]
foreach name $routed {
  if {[llength [get_nets -quiet $name]] != 1} {
    fail "the router finds no net $name to keep to $bottom-$top"
  }
}
keep_net_layers $bottom-$top $routed
set_thread_count $route_threads

proc route_pass {names layers report} {
  global reports
  if {[llength $names] == 0} {
    return
  }
  lassign [split $layers -] low high
  set_routing_layers -signal $layers
  global_route -verbose -guide_file $reports/$report.guide
  detailed_route -output_drc $reports/${report}_drc.rpt -bottom_routing_layer $low -top_routing_layer $high -verbose 1
  set file [open $reports/${report}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "router violations after $report: $violations"
  if {$violations > 0} {
    fail "$violations router violations, see $reports/${report}_drc.rpt"
  }
}

# The extensions go first, with the new nets held. The router moves wires
# that are not held to make way for others, so the extended nets are held in
# turn while the new nets are routed.
foreach name $reroute {
  [$block findNet $name] setSpecial
}
route_pass $extend $routing_layers eco_extend
write_def $::env(EXTENDED_DEF)

foreach name $extend {
  hold_net [$block findNet $name]
}
foreach name $reroute {
  [$block findNet $name] clearSpecial
}
route_pass $reroute $bottom-$top eco_route
write_def $::env(OUTPUT_DEF)
