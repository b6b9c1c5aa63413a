# for runs of the block that leave out power and ir (make check): it gives
# the tiles no power, so a whole run with it would count the block short
