# a spare inverter moved into a row of the south bus repeater band
s/^\(    - spare_g10_inv1 INVx1_ASAP7_75t_L + PLACED ( [0-9]* \)[0-9]* ) [A-Z]* ;/\187210 ) N ;/
