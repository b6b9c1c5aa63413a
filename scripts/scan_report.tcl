set_thread_count 4

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

# the report is opened first, so that a failed run never leaves an earlier report behind
set report [open [need REPORT] w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {message} {
  global report
  say "FAIL  $message"
  close $report
  exit 1
}

set level [need LEVEL]
set database [need DB]
if {$level ni {merino_slice merino_mac}} {
  fail "unknown level $level"
}
set inputs [list $database]
if {$level eq "merino_mac"} {
  lappend inputs [need TILE_LEF]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
say "note  reads [join $inputs { and }]"

# the block reads the kit's LEF and the tile's ahead of its db, as its layout stages do
if {$level eq "merino_mac"} {
  set lef_dir [need FLOW_HOME]/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(TILE_LEF)
}

# spares that a metal revision connects: the instance of every connect line
set used {}
set revision ""
if {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""} {
  set changes $::env(CHANGES)
  if {[catch {open $changes} stream]} {
    fail "$changes cannot be read"
  }
  set lengths {net 2 disconnect 3 connect 4}
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {![dict exists $lengths [lindex $words 0]] || [llength $words] != [dict get $lengths [lindex $words 0]]} {
      fail "$changes, line $number is not understood: [string trim $line]"
    }
    if {[lindex $words 0] eq "connect" && [string match spare_* [lindex $words 1]]} {
      lappend used [lindex $words 1]
    }
  }
  close $stream
  set used [lsort -unique $used]
  if {[llength $used] == 0} {
    fail "$changes connects no spare"
  }
  set revision [file tail [file dirname [file normalize $changes]]]
  say "note  reads $changes: [llength $used] spares in use by $revision"
}

read_db $database
set block [ord::get_db_block]
foreach name $used {
  if {[$block findInst $name] eq "NULL"} {
    fail "$name of the change file is not in $database"
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}

# back through buffers to the pin or port that drives a net: {driver buffers}
# Inverters are passed as buffers because the repair leaves inverter pairs on
# some scan links.
proc trace_back {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set from [driver $net]
    if {$from eq "" || [$from getTypeName] eq "dbBTerm"} {
      return [list $from $buffers]
    }
    set inst [$from getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list $from $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $buffers]
}

proc describe {from} {
  if {$from eq ""} {
    return "nothing"
  }
  if {[$from getTypeName] eq "dbBTerm"} {
    return "port [$from getName]"
  }
  return "[[$from getInst] getName]/[[$from getMTerm] getName]"
}

# the clock port behind a leaf net, through clock buffers and clock gates
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port ""
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set from [driver $net]
    if {$from eq ""} {
      break
    }
    if {[$from getTypeName] eq "dbBTerm"} {
      set port [$from getName]
      break
    }
    set inst [$from getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set clock_ports $start $port
  return $port
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan input of every flip-flop back to the flip-flop or port before it
set flops {}
set spares {}
set used_flops {}
set after {}
set link_buffers {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    fail "SI of [$inst getName] is unconnected"
  }
  lassign [trace_back $net] from buffers
  if {$from eq ""} {
    fail "SI of [$inst getName] is undriven"
  }
  if {[is_spare $inst]} {
    if {[$from getTypeName] eq "dbBTerm" || [is_flop [$from getInst]]} {
      fail "spare flip-flop [$inst getName] is on a scan chain: its SI is driven by [describe $from]"
    }
    if {[$inst getName] in $used} {
      lappend used_flops $inst
    } else {
      lappend spares $inst
    }
    continue
  }
  lappend flops $inst
  if {[$from getTypeName] eq "dbBTerm"} {
    set key [$from getName]
  } elseif {[is_flop [$from getInst]] && [[$from getMTerm] getName] eq "QN"} {
    if {[is_spare [$from getInst]]} {
      fail "spare flip-flop [[$from getInst] getName] is on a scan chain: it drives the SI of [$inst getName]"
    }
    set key [[$from getInst] getName]
  } else {
    fail "SI of [$inst getName] is driven by [describe $from], not by a flip-flop or a port"
  }
  if {[dict exists $after $key]} {
    fail "$key feeds the scan inputs of both [[dict get $after $key] getName] and [$inst getName]"
  }
  dict set after $key $inst
  dict set link_buffers [$inst getName] $buffers
}

# chains from the scan ports
set chain_numbers {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> number]} {
    lappend chain_numbers $number
  }
}
set chain_numbers [lsort -integer $chain_numbers]

# scan inputs of the tiles, for the chains that pass into them
set tile_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> number] && [$iterm getNet] ne "NULL"} {
      set from [lindex [trace_back [$iterm getNet]] 0]
      if {$from ne "" && [$from getTypeName] eq "dbBTerm"} {
        dict set tile_inputs [$from getName] [list $inst $number]
      }
    }
  }
}

set chains {}
set through 0
set on_chains 0
foreach number $chain_numbers {
  set input "scan_in\[$number\]"
  set output [$block findBTerm "scan_out\[$number\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "chain $number has no connected scan_out\[$number\]"
  }
  set end [lindex [trace_back [$output getNet]] 0]

  if {![dict exists $after $input]} {
    if {![dict exists $tile_inputs $input]} {
      fail "$input reaches no flip-flop"
    }
    lassign [dict get $tile_inputs $input] tile tile_chain
    if {$end eq "" || [$end getTypeName] eq "dbBTerm" || [$end getInst] ne $tile || [[$end getMTerm] getName] ne "scan_out\[$tile_chain\]"} {
      fail "chain $number enters [$tile getName] as its chain $tile_chain but scan_out\[$number\] is driven by [describe $end]"
    }
    set clock [clock_port [[$tile findITerm clk] getNet]]
    say [format "chain %-2d  %-12s  through %s as its chain %d  on %s" $number $input [$tile getName] $tile_chain $clock]
    incr through
    continue
  }

  set chain [list [dict get $after $input]]
  while {[dict exists $after [[lindex $chain end] getName]]} {
    lappend chain [dict get $after [[lindex $chain end] getName]]
  }
  incr on_chains [llength $chain]
  if {$end eq "" || [$end getTypeName] eq "dbBTerm" || [$end getInst] ne [lindex $chain end]} {
    fail "chain $number ends at [[lindex $chain end] getName] and does not reach scan_out\[$number\], which is driven by [describe $end]"
  }
  set clocks [lsort -unique [lmap inst $chain {clock_port [[$inst findITerm CLK] getNet]}]]
  if {"" in $clocks} {
    fail "chain $number holds a flip-flop whose clock reaches no port"
  }
  if {[llength $clocks] != 1} {
    fail "chain $number changes clock ([join $clocks {, }])"
  }
  dict set chains $number [list $chain $clocks]
}
if {[dict size $chains] == 0} {
  fail "no chain found"
}
if {$on_chains != [llength $flops]} {
  fail "[expr {[llength $flops] - $on_chains}] of [llength $flops] flip-flops are on no chain from a scan_in port"
}

# The stages of each synchronizer follow each other on one chain, first
# stage first, so that a first stage drives only its own next stage and no
# chain ends on one.
set last_stage {}
foreach inst $flops {
  if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> name stage]} {
    dict set last_stage $name [expr {max($stage, [dict exists $last_stage $name] ? [dict get $last_stage $name] : 0)}]
  }
}
dict for {number item} $chains {
  set chain [lindex $item 0]
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {![regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> name stage] || $stage == [dict get $last_stage $name]} {
      continue
    }
    set next [lindex $chain [expr {$index + 1}]]
    set follows [expr {$next ne "" && [regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$next getName] -> next_name next_stage]
      && $next_name eq $name && $next_stage == $stage + 1}]
    if {!$follows} {
      fail "chain $number: stage $stage of $name is followed by [expr {$next eq "" ? "scan_out\[$number\]" : [$next getName]}], not by its own next stage"
    }
  }
}
say "synchronizers [dict size $last_stage], each with its stages in order on one chain"

# spare flip-flops stay off the chains with SE, SI and D tied, so that
# hooking one up in a metal fix changes no chain
foreach inst $spares {
  set ties {}
  foreach pin {SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    set from [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$from eq "" || [$from getTypeName] eq "dbBTerm" || ![string match TIE* [[[$from getInst] getMaster] getName]]} {
      fail "$pin of spare flip-flop [$inst getName] is driven by [describe $from], not by a tie cell"
    }
    lappend ties [$net getName]
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    fail "the clock of spare flip-flop [$inst getName] reaches no port"
  }
  say [format "spare flip-flop %-24s on %-8s  SE, SI and D on %s" [$inst getName] $clock [join [lsort -unique $ties] {, }]]
}
say "spare flip-flops [llength $spares], excluded from the chains because their SE, SI and D are tied, so that hooking one up changes no chain"

# Spare flip-flops that the revision uses are functional but stay off the
# chains, since a metal fix can't stitch them. SE and SI must still be tied.
foreach inst $used_flops {
  set ties {}
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    set from [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$from eq "" || [$from getTypeName] eq "dbBTerm" || ![string match TIE* [[[$from getInst] getMaster] getName]]} {
      fail "$pin of flip-flop [$inst getName], in use by $revision, is driven by [describe $from], not by a tie cell"
    }
    lappend ties [$net getName]
  }
  set net [[$inst findITerm D] getNet]
  set from [expr {$net eq "NULL" ? "" : [driver $net]}]
  if {$from eq "" || ([$from getTypeName] ne "dbBTerm" && [string match TIE* [[[$from getInst] getMaster] getName]])} {
    fail "flip-flop [$inst getName] is connected by the change file, but its D is driven by [describe $from]"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    fail "the clock of flip-flop [$inst getName], in use by $revision, reaches no port"
  }
  say [format "used flip-flop  %-24s on %-8s  D from %s, SE and SI on %s, functional and off the chains" \
    [$inst getName] $clock [describe $from] [join [lsort -unique $ties] {, }]]
}
say [format "functional flip-flops %d, %d of them on chains" [llength $flops] $on_chains]

# scan coverage at this level and, with the tile's report, over the block
# with its tiles; a metal revision's flip-flops in use count against it
proc coverage {what chained functional used} {
  global revision
  set total [expr {$functional + $used}]
  set line [format "scan coverage %s: %d of %d functional flip-flops on chains (%.3f%%)" $what $chained $total [expr {100.0 * $chained / $total}]]
  if {$revision ne ""} {
    append line [format ", %d of %d (%.3f%%) without %s" $chained $functional [expr {100.0 * $chained / $functional}] $revision]
  }
  say $line
}
if {$revision ne ""} {
  say [format "used flip-flops %d, functional flip-flops of %s excluded from the chains because a metal fix can't stitch them" [llength $used_flops] $revision]
}
coverage "of the $level level" $on_chains [llength $flops] [llength $used_flops]
if {[info exists ::env(TILE_REPORT)] && $::env(TILE_REPORT) ne ""} {
  if {[catch {open $::env(TILE_REPORT)} stream]} {
    fail "$::env(TILE_REPORT) cannot be read"
  }
  set text [read $stream]
  close $stream
  if {![regexp -line {^functional flip-flops (\d+), (\d+) of them on chains$} $text -> tile_flops tile_chained]} {
    fail "$::env(TILE_REPORT) gives no count of functional flip-flops"
  }
  set tiles 0
  foreach inst [$block getInsts] {
    incr tiles [[$inst getMaster] isBlock]
  }
  say "note  reads $::env(TILE_REPORT): $tile_flops functional flip-flops in each of $tiles tiles, $tile_chained of them on chains"
  coverage "over the block and its tiles" [expr {$on_chains + $tiles * $tile_chained}] [expr {[llength $flops] + $tiles * $tile_flops}] [llength $used_flops]
}

# links: leaf nets, buffers and the longest link
set links 0
set crossings 0
set hold_on_links 0
set other_on_links 0
set longest -1
set lengths {}
dict for {number item} $chains {
  lassign $item chain clock
  set chain_crossings 0
  set chain_hold 0
  set chain_other 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set launch [lindex $chain [expr {$index - 1}]]
    set capture [lindex $chain $index]
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      incr chain_crossings
    }
    set buffers [dict get $link_buffers [$capture getName]]
    foreach buffer $buffers {
      if {[is_hold $buffer]} {
        incr chain_hold
      } else {
        incr chain_other
      }
    }
    lassign [centre [$launch findITerm QN]] x1 y1
    lassign [centre [$capture findITerm SI]] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$distance > $longest} {
      set longest $distance
      set longest_link [list $number $launch $capture $buffers]
    }
  }
  set chain_links [expr {[llength $chain] - 1}]
  incr links $chain_links
  incr crossings $chain_crossings
  incr hold_on_links $chain_hold
  incr other_on_links $chain_other
  dict lappend lengths $clock [llength $chain]
  say [format "chain %-2d  %-12s  %4d flip-flops  on %-8s  %4d links  %4d crossing leaf nets  %4d buffers on links (%d hold, %d other)" \
    $number "scan_in\[$number\]" [llength $chain] $clock $chain_links $chain_crossings [expr {$chain_hold + $chain_other}] $chain_hold $chain_other]
}
if {$through > 0} {
  say "$through chains pass through the tiles and are counted in the tile's own report"
}

dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    fail "chains on $clock differ in length by $spread flip-flops ([join $counts {, }])"
  }
}

say [format "links %d, %d crossing leaf nets (%.1f%%), %d buffers on links (%d hold, %d other)" \
  $links $crossings [expr {$links ? 100.0 * $crossings / $links : 0}] [expr {$hold_on_links + $other_on_links}] $hold_on_links $other_on_links]

# the longest link's wires: the launching output net and each buffer's output
if {$longest >= 0} {
  lassign $longest_link number launch capture buffers
  set nets [list [[$launch findITerm QN] getNet]]
  foreach buffer $buffers {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  set routed 0
  set unrouted 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      incr routed [$wire getLength]
    }
  }
  set wires [format "%.1f um of routed wire on its %d nets" [expr {$routed / $dbu}] [llength $nets]]
  if {$unrouted > 0} {
    append wires ", $unrouted of them without wires in the db"
  }
  say [format "longest link in chain %d from %s/QN to %s/SI, %.2f um apart, %d buffers, %s" \
    $number [$launch getName] [$capture getName] [expr {$longest / $dbu}] [llength $buffers] $wires]
}

# hold buffers by class
proc hold_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set pins [concat $pins [hold_loads [[$inst findITerm Y] getNet]]]
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] in {SI D}} {
      lappend pins [[$iterm getMTerm] getName]
    } else {
      lappend pins other
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend pins port
  }
  return [lsort -unique $pins]
}

set classes {
  link     "scan link"
  input    "scan input"
  port     "functional from an input port"
  flops    "functional between flip-flops"
  both     "both SI and D"
  other    "other"
}
foreach class [dict keys $classes] {
  dict set hold_count $class 0
  dict set hold_area $class 0.0
}
set other_sources {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {![is_hold $inst]} {
    continue
  }
  set loads [hold_loads [[$inst findITerm Y] getNet]]
  set from [lindex [trace_back [[$inst findITerm A] getNet]] 0]
  set source logic
  if {$from eq ""} {
    set source none
  } elseif {[$from getTypeName] eq "dbBTerm"} {
    set source [expr {[string match scan_in* [$from getName]] ? "scan_in" : "port"}]
  } elseif {[is_flop [$from getInst]]} {
    set source flop
  } elseif {[[[$from getInst] getMaster] isBlock]} {
    set source tile
  }
  if {"SI" in $loads && [llength $loads] > 1} {
    set class both
  } elseif {$source eq "scan_in"} {
    set class input
  } elseif {$loads eq "SI"} {
    set class [expr {$source eq "flop" ? "link" : "other"}]
  } elseif {$source eq "port"} {
    set class port
  } elseif {$source in {flop logic}} {
    set class flops
  } else {
    set class other
  }
  if {$class eq "other"} {
    dict incr other_sources [dict get {none "undriven" tile "from a tile" flop "from a flip-flop" logic "from logic" port "from a port"} $source]
  }
  dict incr hold_count $class
  dict set hold_area $class [expr {[dict get $hold_area $class] + [area $inst]}]
}

set holds 0
set hold_total 0.0
dict for {class name} $classes {
  set detail ""
  if {$class eq "other" && [dict size $other_sources] > 0} {
    set detail "  ([join [lmap {source count} $other_sources {string cat $count " " $source}] {, }])"
  }
  say [format "hold buffers  %-32s %5d  %8.2f um2%s" $name [dict get $hold_count $class] [dict get $hold_area $class] $detail]
  incr holds [dict get $hold_count $class]
  set hold_total [expr {$hold_total + [dict get $hold_area $class]}]
}
say [format "hold buffers  %-32s %5d  %8.2f um2, %.2f%% of %.2f um2 of cells without fillers and decaps" \
  total $holds $hold_total [expr {100.0 * $hold_total / $cell_area}] $cell_area]

# the tile's aim for the hold repair
if {[info exists ::env(HOLD_BUFFER_LIMIT)] && $holds > $::env(HOLD_BUFFER_LIMIT)} {
  fail "$holds hold buffers, at most $::env(HOLD_BUFFER_LIMIT)"
}

set used_note [expr {$revision eq "" ? "" : ", [llength $used_flops] flip-flops in use by $revision off the chains"}]
say "scan report: [dict size $chains] chains, $links links, $crossings crossing leaf nets, [expr {$hold_on_links + $other_on_links}] buffers on links, $holds hold buffers, [llength $spares] spare flip-flops off the chains$used_note"
close $report
