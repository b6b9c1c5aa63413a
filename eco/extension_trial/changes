# Trial of an extension on the block: the accumulator's entry 1 of bit 8
# takes its D net _02980_ through spare_ctl0_inv0 and inv1 in series, which
# leaves the function as it was. _02980_ carries the entries' next value of
# the bit (res_data[8] unless entry_rst) and reaches entries 0, 2 and 3 over
# M4, so it keeps that wiring and the inverter's input is routed to it. The
# island lies about 4 um from the net. The base's setup slack at 937.5 ps
# and SS is 564.2 to 567.7 ps at the four D pins.
#
# The D net of u_preload.wr_hop[2] (_01712_) also reaches u_preload.slice[2]
# with 49.2 ps, short of the 80 ps that a trial net needs. The eight D nets
# tried beside spare_strip31, _01712_ among them, each reach their register
# over an M4 jumper that serves it alone. The router took part of that
# jumper off in every one, which the stage refuses, so the trial moved to
# ctl0.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_ctl0_inv0 A
disconnect spare_ctl0_inv1 A

connect spare_ctl0_inv0 A _02980_
connect spare_ctl0_inv0 Y eco_trial_inverted
connect spare_ctl0_inv1 A eco_trial_inverted
connect spare_ctl0_inv1 Y eco_trial_restored

# the load
disconnect u_ctrl.u_accumulator.g_entry\[1\].value\[8\]$_SDFF_PP0_ D
connect u_ctrl.u_accumulator.g_entry\[1\].value\[8\]$_SDFF_PP0_ D eco_trial_restored
