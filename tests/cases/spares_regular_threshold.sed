# a spare gate of the regular threshold
s/^\(    - spare_g12_nand2 \)NAND2xp5_ASAP7_75t_L /\1NAND2xp5_ASAP7_75t_R /
