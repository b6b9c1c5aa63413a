set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl

read_libraries
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the block's M5 straps continue the tiles' straps, one pitch to the west
# into the strip, so that the cascade pins stay clear of them
set straps {}
foreach mterm [[$db findMaster merino_slice] getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set straps [lsort -real $straps]
set strap_pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
set strap_offset [expr {$strip_width + [lindex $straps 0]}]
while {$strap_offset > $strap_pitch} {
  set strap_offset [expr {$strap_offset - $strap_pitch}]
}

# rails, M5 straps over the strip, the channel and the control region, and
# the block's own grid on M8 and M9 over everything
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid block -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid block -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps join the M8 straps through via stacks
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells merino_slice -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
