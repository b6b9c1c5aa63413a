source /opt/signoff/sdc.tcl

# routing column load
set_load 5 [all_outputs]

# core clock
set core [at_mean_arrival clk]

# operands
set_input_delay {*}$core -max 450 [get_ports op_*]
set_input_delay {*}$core -min 0 [get_ports op_*]

# preload
set preload_inputs [get_ports {pl_valid pl_first pl_bank pl_data*}]
set_input_delay {*}$core -max 500 $preload_inputs
set_input_delay {*}$core -min 0 $preload_inputs
set_output_delay {*}$core -max 500 [get_ports pl_ready]
set_output_delay {*}$core -min 0 [get_ports pl_ready]

# result
set_output_delay {*}$core -max 500 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# cascade
set_input_delay {*}$core -max 390 [get_ports casc_in_*]
set_input_delay {*}$core -min 0 [get_ports casc_in_*]
set_output_delay {*}$core -max 390 [get_ports casc_out_*]
set_output_delay {*}$core -min 0 [get_ports casc_out_*]

# scan chains 0 to 64
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 65} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# APB clock
set apb [at_mean_arrival apb_pclk]

# APB3
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chain 65
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[65]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[65]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[65]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[65]}]

# resets
# rst_n is asynchronous at the pin and reaches only its synchronizer, so it is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous at the pin and reaches only its synchronizer, so it is bounded like rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn]
# the synchronizer takes apb_presetn at any time, so it has no hold check
set_false_path -hold -from [get_ports apb_presetn]

# crossings
# clk and apb_pclk are asynchronous, and each path between them ends at a synchronizer or at the handshake's
# holding register, which the core samples only after the synchronized request has toggled
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# the same bound from apb_pclk to clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# the receiving register takes a crossing at any time, so there is no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# no hold check from apb_pclk to clk either
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
