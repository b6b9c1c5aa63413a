# Trial of the metal-only ECO on the tile: the two loads of _03538_ (C2 of
# the cascade adder, towards c2_sum[1] and [2]) move behind spare_r1c3_inv0
# and inv1 in series, which leaves the function as it was. The island lies
# about 15 um from the net's driver, and the base's setup slack at 937.5 ps
# and SS is 263.0 ps at c2_sum[1] and 209.3 ps at c2_sum[2].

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
