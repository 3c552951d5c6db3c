# one scan flop of the SLVT flavour, which the late kit bans
0,/SDFHx1_ASAP7_75t_R /s/SDFHx1_ASAP7_75t_R /SDFHx1_ASAP7_75t_SL /
