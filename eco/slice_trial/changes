# Trial of the metal-only ECO on the tile: the two loads of _03538_ (C2,
# towards c2_sum[1]) move behind spare_r1c3_inv0 and inv1 in series, about
# 16 um from the net, which leaves the function as it was.

net eco_trial_inverted
net eco_trial_restored

# the inverters come off their island's tie net
disconnect spare_r1c3_inv0 A
disconnect spare_r1c3_inv1 A

connect spare_r1c3_inv0 A _03538_
connect spare_r1c3_inv0 Y eco_trial_inverted
connect spare_r1c3_inv1 A eco_trial_inverted
connect spare_r1c3_inv1 Y eco_trial_restored

# the loads
disconnect _13333_ B2
disconnect _13041_ B2
connect _13333_ B2 eco_trial_restored
connect _13041_ B2 eco_trial_restored
