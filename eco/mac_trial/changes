# Trial of the metal-only ECO on the block: the four entry registers of the
# accumulator's bit 13 move behind spare_ctl0_inv0 and inv1 in series, which
# leaves the function as it was. Their D net _02985_ carries the entries'
# next value of the bit (res_data[13] unless entry_rst), is wired within M1
# to M3 and lies about 9 um from the island. The base's setup slack at
# 937.5 ps and SS is 567.6 to 571.2 ps at the four D pins.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_ctl0_inv0 A
disconnect spare_ctl0_inv1 A

connect spare_ctl0_inv0 A _02985_
connect spare_ctl0_inv0 Y eco_trial_inverted
connect spare_ctl0_inv1 A eco_trial_inverted
connect spare_ctl0_inv1 Y eco_trial_restored

# the loads
disconnect u_ctrl.u_accumulator.g_entry\[0\].value\[13\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[1\].value\[13\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[2\].value\[13\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[3\].value\[13\]$_SDFF_PP0_ D
connect u_ctrl.u_accumulator.g_entry\[0\].value\[13\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[1\].value\[13\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[2\].value\[13\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[3\].value\[13\]$_SDFF_PP0_ D eco_trial_restored
