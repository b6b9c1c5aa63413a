# the clock reaches both clk pins with no cell or wire, and each model adds
# its own insertion, which the timer counts only on a propagated clock
source [file join [file dirname [info script]] .. .. constraints merino_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
set_propagated_clock [get_clocks clk]

# uncertainty and derates as in the blocks' own timing, which the models were checked under
source [file join [file dirname [info script]] .. .. constraints merino_margins.sdc]
