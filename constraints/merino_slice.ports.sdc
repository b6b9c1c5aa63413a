source /opt/signoff/sdc.tcl

# routing column or neighbouring tile load
set_load 5 [all_outputs]

# core clock
set core [at_mean_arrival clk]

# operands and scan, west edge
set west_inputs [get_ports {op_* scan_in*}]
set_input_delay {*}$core -max 500 $west_inputs
# the west strip's port buffers come first, 10 ps at FF at the earliest
set_input_delay {*}$core -min 5 $west_inputs
set_output_delay {*}$core -max 550 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# cascade and control chains, south and north edges
set edge_inputs [get_ports {casc_in_* down_in_* up_in_*}]
set edge_outputs [get_ports {casc_out_* down_out_* up_out_*}]
set edge_input_max 470
set_input_delay {*}$core -max $edge_input_max $edge_inputs
# the neighbouring tile's clock to output comes first, 50 ps at FF at the earliest
set_input_delay {*}$core -min 45 $edge_inputs
# abutment rule: in + out >= P - U + M, with M = 100 ps, rounded up to 5 ps,
# so 710 ps at 1111 ps and 535 ps at 937.5 ps
set edge_output_max [expr {5 * ceil(($core_period - 33 + 100 - $edge_input_max) / 5.0)}]
set_output_delay {*}$core -max $edge_output_max $edge_outputs
set_output_delay {*}$core -min 0 $edge_outputs
