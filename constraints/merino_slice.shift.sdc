source [file join [file dirname [info script]] merino_period.sdc]
create_clock -name clk -period 10000 [get_ports clk]

# scan_en is high for the whole shift, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] merino_margins.sdc]
source [file join [file dirname [info script]] merino_drivers.sdc]
source [file join [file dirname [info script]] merino_slice.ports.sdc]
