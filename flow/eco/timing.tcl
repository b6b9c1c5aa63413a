set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set reports $::env(REPORT_DIR)
set period $::env(CORE_PERIOD)

set ::clock_tree_built 1
read_scenes $::env(INPUT_DB) $reports eco_$period
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# sign-off's parasitics for the nets that the edits left alone, the
# placement estimate for the changed ones
estimate_parasitics -placement
foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
}

set changed {}
set reroute {}
set added {}
set file [open $::env(NETS_FILE)]
foreach line [split [read $file] "\n"] {
  set words [lmap word [regexp -all -inline {\S+} $line] {string map {\\ ""} $word}]
  switch -- [lindex $words 0] {
    reroute {
      lappend reroute [lindex $words 1]
      lappend changed [lindex $words 1]
    }
    extend - trim {
      lappend changed [lindex $words 1]
    }
    pin {
      if {[lindex $words 2] eq "add"} {
        lappend added [lindex $words 3]/[lindex $words 4]
      }
    }
  }
}
close $file
set changed [lsort -unique $changed]
if {[llength $changed] == 0} {
  fail "$::env(NETS_FILE) names no changed net"
}

# worst slack of a path, in ps, or nothing where there is no such path
proc path_slack {side scene args} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format json {*}$args]
  if {[regexp {"slack": ([-0-9.e+]+)\s*\}\s*\]\s*\}\s*$} $text -> slack]} {
    return [expr {$slack * 1e12}]
  }
  if {[regexp {"checks": \[\s*\]} $text] || [string match "*No paths found*" $text]} {
    return ""
  }
  fail "unread timing report at $scene: [string range $text 0 200]"
}

# worst slack of each scene over the design and through the changed nets,
# one table a period in the summary
set negative {}
set summary $reports/eco_timing.rpt
set file [open $summary a]
if {[tell $file] == 0} {
  puts $file "worst slack of the patched netlist before routing, over every endpoint and through the changed nets, ps"
}
puts $file [format "\n%-13s %9s %9s %9s %9s" "at $period ps" setup hold "setup by" "hold by"]
set nets [get_nets $changed]
foreach mode {func shift} {
  foreach {corner name} {slow SS fast FF} {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set figures {}
    foreach side {max min} {
      set slack [path_slack $side $scene -through $nets]
      if {$slack eq ""} {
        lappend figures -
      } else {
        lappend figures [format %.2f $slack]
      }
    }
    puts $file [format "%-6s %-6s %9.2f %9.2f %9s %9s" $mode $name $setup $hold {*}$figures]
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack < 0} {
        lappend negative "$scene $check [format %.2f $slack]"
      }
    }
  }
}

# Where an edit joins two registers with no logic between, as the two stages
# of a synchroniser, the hold slack at FF must be at least the level's hold
# margin, the most by which the placement estimate was found optimistic
# against sign-off. Below it a spare buffer goes between them in the change
# file.
set outputs [lmap pin [all_registers -output_pins] {get_full_name $pin}]
set inputs [lmap pin [all_registers -data_pins] {get_full_name $pin}]
set short {}
foreach name $changed {
  set net [get_nets $name]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[get_full_name $driver] ni $outputs} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set to [get_full_name $load]
      if {$to ni $inputs || ($name ni $reroute && $to ni $added)} {
        continue
      }
      set figures {}
      foreach mode {func shift} {
        set slack [path_slack min ${mode}_fast -through $driver -to $load]
        if {$slack eq ""} {
          fail "no hold path from [get_full_name $driver] to $to at ${mode}_fast"
        }
        lappend figures [format %.2f $slack]
        if {$slack < $hold_margin} {
          lappend short "[get_full_name $driver] to $to [format %.2f $slack] ps in $mode"
        }
      }
      puts $file "hold at FF from [get_full_name $driver] to $to ($name), registers joined directly: func [lindex $figures 0], shift [lindex $figures 1] ps, at least $hold_margin"
    }
  }
}
close $file

# the worst setup path through each changed net
set details $reports/eco_timing_$period.rpt
set file [open $details w]
puts $file "worst setup paths through the changed nets at CORE_PERIOD $period ps"
close $file
foreach name $changed {
  set file [open $details a]
  puts $file "\nworst setup path through $name"
  close $file
  report_checks -path_delay max -scenes func_slow -through [get_nets $name] -fields {slew cap fanout} >> $details
}

if {[llength $negative] > 0} {
  fail "negative slack after the edits at $period ps ([join $negative {, }]), see $summary"
}
if {[llength $short] > 0} {
  fail "hold under the margin of $hold_margin ps between registers joined directly ([join $short {, }]); put a spare buffer between them in the change file"
}
