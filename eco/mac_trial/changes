# Trial of the metal-only ECO on the block: the four entry registers of the
# accumulator's bit 23 (the loads of _02995_) move behind spare_ctl0_inv0 and
# inv1 in series, about 11 um from the net, which leaves the function as it was.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_ctl0_inv0 A
disconnect spare_ctl0_inv1 A

connect spare_ctl0_inv0 A _02995_
connect spare_ctl0_inv0 Y eco_trial_inverted
connect spare_ctl0_inv1 A eco_trial_inverted
connect spare_ctl0_inv1 Y eco_trial_restored

# the loads
disconnect u_ctrl.u_accumulator.g_entry\[0\].value\[23\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[1\].value\[23\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[2\].value\[23\]$_SDFF_PP0_ D
disconnect u_ctrl.u_accumulator.g_entry\[3\].value\[23\]$_SDFF_PP0_ D
connect u_ctrl.u_accumulator.g_entry\[0\].value\[23\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[1\].value\[23\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[2\].value\[23\]$_SDFF_PP0_ D eco_trial_restored
connect u_ctrl.u_accumulator.g_entry\[3\].value\[23\]$_SDFF_PP0_ D eco_trial_restored
