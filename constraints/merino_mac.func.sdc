source [file join [file dirname [info script]] merino_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# scan_en is low in functional operation, so the scan muxes and the clock gates' test enables are shut
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] merino_margins.sdc]
source [file join [file dirname [info script]] merino_drivers.sdc]
source [file join [file dirname [info script]] merino_mac.ports.sdc]
