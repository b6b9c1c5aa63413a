set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set_thread_count 4
suppress_message PPL 70

# corner SS, TT or FF
proc read_libraries {{corner SS}} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}

# ports matching each pattern in turn, bits in rising index order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      lappend matches [get_full_name $port]
    }
    if {[llength $matches] == 0} {
      error "no port matches $pattern"
    }
    set names [concat $names [lsort -dictionary $matches]]
  }
  return $names
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# swap every plain flip-flop for its scan twin, keeping its name and nets;
# the scan input stays open until the chains are stitched
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      fail "$master has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "swapped $swapped flip-flops for scan flip-flops"
}

# constraints that name nothing end the run
proc read_constraints {sdc log} {
  log_begin $log
  read_sdc $sdc
  log_end
  set file [open $log]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} [read $file]]
  close $file
  if {$warnings > 0} {
    fail "$warnings warnings while reading $sdc, see $log"
  }
}

# endpoints without a setup check and unclocked registers end the run, but
# for the scan inputs and outputs, which wait for the chains to be stitched;
# an endpoint whose hold check is cut on purpose still has its setup check
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set section ""
  set missing {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    if {![regexp {^  (\S+)$} $line -> item]} {
      continue
    }
    if {[string match "*unclocked*" $section]} {
      lappend missing $item
      continue
    }
    if {![string match "*unconstrained endpoints*" $section] || [string match scan_out* $item]} {
      continue
    }
    set pin [get_pins -quiet $item]
    if {$pin eq ""} {
      set pin [get_ports $item]
    }
    if {[get_property $pin slack_max] ne "INF"} {
      continue
    }
    if {[regexp {/SI$} $item] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    lappend missing $item
  }
  close $file
  if {[llength $missing] > 0} {
    fail "[llength $missing] endpoints or registers lack constraints, such as [lindex $missing 0], see $report"
  }
}

# every cell's supply pins on a supply net, and each grid in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "the $net grid is not connected: $message"
    }
  }
}

proc check_legal {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fail "the placement is not legal: $message"
  }
}
