source [file join [file dirname [info script]] merino_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# scan_en is low in functional operation, so the scan muxes and the clock gates' test enables are shut
set_case_analysis 0 [get_ports scan_en]

# no input drivers, because the timing views would count the clock driver's delay into every arc
source [file join [file dirname [info script]] merino_margins.sdc]
source [file join [file dirname [info script]] merino_mac.ports.sdc]

# resets
# rst_n and apb_presetn enter only their synchronizers, which take them at any time, so the models carry no check on them
set_false_path -from [get_ports {rst_n apb_presetn}]
