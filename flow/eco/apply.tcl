# Change file of a metal-only ECO, one edit a line; '#' starts a comment.
#
#   net NAME                   makes a new net
#   disconnect INSTANCE PIN    takes a pin off its net
#   connect INSTANCE PIN NET   puts an open pin on a net
#
# Edits apply in file order, so a pin that moves is disconnected first.
# Names are written as the DEF writes them (u_add.sum\[3\]$_DFF_P_). No
# edit adds, removes, resizes or moves a cell.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_scenes $::env(INPUT_DB) $reports eco
set block [ord::get_db_block]

# edits
proc find_iterm {block instance pin where} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail "$where: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    fail "$where: $instance has no signal pin $pin"
  }
  return $iterm
}

# spares and their tie nets are dont_touch, which the database enforces on
# connections too, so the flag is lifted for each edit and set again after
proc release {object} {
  global held_back
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held_back $object
  }
}
set held_back {}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names "PIN/[$bterm getName]"
  }
  return [lsort $names]
}

set before [dict create]
set new_nets {}
set touched {}
set file [open $::env(CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set where "$::env(CHANGES):$number"
  set words [regexp -all -inline {\S+} $line]
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    net {
      if {[llength $arguments] != 1} {
        fail "$where: net takes one name"
      }
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        fail "$where: net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set before $name {}
      lappend new_nets $name
    }
    disconnect {
      if {[llength $arguments] != 2} {
        fail "$where: disconnect takes an instance and a pin"
      }
      set iterm [find_iterm $block {*}$arguments $where]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$where: [join $arguments /] is on no net"
      }
      if {![dict exists $before [$net getName]]} {
        dict set before [$net getName] [pin_names $net]
      }
      release [$iterm getInst]
      release $net
      $iterm disconnect
      lappend touched $iterm
    }
    connect {
      if {[llength $arguments] != 3} {
        fail "$where: connect takes an instance, a pin and a net"
      }
      lassign $arguments instance pin name
      set iterm [find_iterm $block $instance $pin $where]
      if {[$iterm getNet] ne "NULL"} {
        fail "$where: $instance/$pin is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "$where: no net $name"
      }
      if {![dict exists $before $name]} {
        dict set before $name [pin_names $net]
      }
      release [$iterm getInst]
      release $net
      $iterm connect $net
      lappend touched $iterm
    }
    default {
      fail "$where: unknown edit [lindex $words 0]"
    }
  }
}
close $file
foreach object $held_back {
  $object setDoNotTouch 1
}
if {[dict size $before] == 0} {
  fail "$::env(CHANGES) holds no edit"
}

# every input that an edit touched ends on a net, and every changed net
# keeps one driver for its loads
foreach iterm $touched {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
  }
}
set reroute {}
set extend {}
set trim {}
dict for {name pins} $before {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "net $name has $drivers drivers and $loads loads after the edits"
  }
  set after [pin_names $net]
  if {$after eq $pins} {
    continue
  }
  # A new net is routed whole. A net that lost pins keeps its wires less the
  # branches to them, and a net that gained pins keeps its wires on every
  # layer and has only the new pins routed to them.
  set gained 0
  set lost 0
  foreach pin $after {
    if {$pin ni $pins} {
      set gained 1
    }
  }
  foreach pin $pins {
    if {$pin ni $after} {
      set lost 1
    }
  }
  if {$name in $new_nets} {
    lappend reroute $name
  } else {
    if {$lost} {
      lappend trim $name
    }
    if {$gained} {
      lappend extend $name
    }
  }
  puts "eco: $name, [llength $pins] pins before and [llength $after] after"
}

# sign-off's parasitics of the base without the changed nets, for which the
# timing before routing keeps the placement estimate
proc filter_spef {source target skip} {
  set input [open $source]
  set output [open $target w]
  set numbers {}
  set found {}
  set copy 1
  set in_map 0
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)$} $line -> number name]} {
      set name [string map {\\ ""} $name]
      if {$name in $skip} {
        dict set numbers "*$number" $name
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set in_map 0
      set key [lindex $line 1]
      if {[dict exists $numbers $key]} {
        lappend found [dict get $numbers $key]
        set copy 0
      }
    } elseif {[string match {\*PORTS*} $line] || [string match {\*POWER_NETS*} $line]} {
      set in_map 0
    }
    if {$copy} {
      puts $output $line
    } elseif {[string match {\*END*} $line]} {
      set copy 1
    }
  }
  close $input
  close $output
  return $found
}

set changed [lsort -unique [concat $reroute $extend $trim]]
set skip [lmap name $changed {string map {\\ ""} $name}]
foreach {spef target} [list $::env(SPEF_SLOW) $::env(OUTPUT_SPEF_SLOW) $::env(SPEF_FAST) $::env(OUTPUT_SPEF_FAST)] {
  set found [filter_spef $spef $target $skip]
  foreach name $changed {
    if {$name ni $new_nets && [string map {\\ ""} $name] ni $found} {
      fail "$spef has no net $name"
    }
  }
}

# new nets lose what wires they had; the others keep theirs
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $::env(OUTPUT_DEF)
write_db $::env(OUTPUT_DB)

# changed nets, and for those that keep their wires the pins that stay,
# went or came, with their shapes
proc pin_shapes {file block name kind pin} {
  set slash [string last / $pin]
  set instance [string range $pin 0 [expr {$slash - 1}]]
  set mterm [string range $pin [expr {$slash + 1}] end]
  if {$instance eq "PIN"} {
    foreach bpin [[$block findBTerm $mterm] getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file "pin $name $kind PIN $mterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    return
  }
  set inst [$block findInst $instance]
  set transform [$inst getTransform]
  foreach mpin [[[$inst findITerm $mterm] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      puts $file "pin $name $kind $instance $mterm [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}

set file [open $::env(NETS_FILE) w]
foreach name $reroute {
  puts $file "reroute $name"
}
foreach name $trim {
  puts $file "trim $name"
}
foreach name $extend {
  puts $file "extend $name"
}
foreach name [lsort -unique [concat $trim $extend]] {
  set pins [dict get $before $name]
  set after [pin_names [$block findNet $name]]
  foreach pin [lsort -unique [concat $pins $after]] {
    if {$pin ni $pins} {
      set kind add
    } elseif {$pin ni $after} {
      set kind drop
    } else {
      set kind keep
    }
    pin_shapes $file $block $name $kind $pin
  }
}
close $file

# dont_touch does not pass through DEF
set file [open $::env(DONT_TOUCH_FILE) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file
