# Trial of an extension on the block: u_ctrl.u_accumulator.u_add.c1_difference[0]
# takes _01753_ through spare_ctl2_inv0 and inv1 in series, which leaves the
# function as it was. _01753_ reaches the register from its driver 4 um west
# over an M4 jumper, so it keeps that wiring and the inverter's input is
# routed to it.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_ctl2_inv0 A
disconnect spare_ctl2_inv1 A

connect spare_ctl2_inv0 A _01753_
connect spare_ctl2_inv0 Y eco_trial_inverted
connect spare_ctl2_inv1 A eco_trial_inverted
connect spare_ctl2_inv1 Y eco_trial_restored

# the load
disconnect u_ctrl.u_accumulator.u_add.c1_difference\[0\]$_DFF_P_ D
connect u_ctrl.u_accumulator.u_add.c1_difference\[0\]$_DFF_P_ D eco_trial_restored
