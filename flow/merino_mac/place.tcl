set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/merino_mac/settings.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

read_libraries
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(INPUT_DB)
read_constraints $::env(SDC_FILE) $reports/place_sdc.log
check_constraints $reports/place_setup.rpt

# wires at SS, clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# placement, with a buffer in the strip for every port
global_placement -timing_driven -density $place_density

# spare islands, fixed in place; the rest is legalized around them
source $flow_dir/spares.tcl
insert_spares [spare_islands] $reports/spares_placed.txt
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# checks
check_legal $reports/place_legal.rpt
check_supplies

# reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_worst_slack -max > $reports/place_timing.rpt
report_tns -max >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt
report_worst_slack -max
report_tns -max
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
