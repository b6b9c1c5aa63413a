set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

read_libraries
read_db $::env(INPUT_DB)

swap_scan_flops

write_db $::env(OUTPUT_DB)
