# the output of a spare inverter on its tie net
s/( spare_g3_tie L )/( spare_g3_tie L ) ( spare_g3_inv1 Y )/
