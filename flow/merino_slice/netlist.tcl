set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

read_libraries
read_db $::env(INPUT_DB)

# tap cells have no logic and no timing model, so the netlist leaves them out
write_verilog -remove_cells $tap_master $::env(OUTPUT_NETLIST)
