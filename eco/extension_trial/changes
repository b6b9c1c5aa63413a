# Trial of an extension on the block: u_ctrl.u_preload.wr_hop[2] takes _02000_
# through spare_strip31_inv0 and inv1 in series, which leaves the function as
# it was. _02000_ reaches the register from its driver 4 um south on M4 and
# M5, so it keeps that wiring and the inverter's input is routed to it.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_strip31_inv0 A
disconnect spare_strip31_inv1 A

connect spare_strip31_inv0 A _02000_
connect spare_strip31_inv0 Y eco_trial_inverted
connect spare_strip31_inv1 A eco_trial_inverted
connect spare_strip31_inv1 Y eco_trial_restored

# the load
disconnect u_ctrl.u_preload.wr_hop\[2\]$_DFF_P_ D
connect u_ctrl.u_preload.wr_hop\[2\]$_DFF_P_ D eco_trial_restored
