source [file join [file dirname [info script]] merino_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# scan_en is low in functional operation, so the scan muxes and the clock gates' test enables are shut
set_case_analysis 0 [get_ports scan_en]

# no input drivers, because the timing views would count the clock driver's delay into every arc
source [file join [file dirname [info script]] merino_margins.sdc]
source [file join [file dirname [info script]] merino_slice.ports.sdc]
