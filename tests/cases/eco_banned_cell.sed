# one AOI21 instance of the smallest drive, which the late kit bans
0,/AOI21x1_ASAP7_75t_R /s/AOI21x1_ASAP7_75t_R /AOI21xp33_ASAP7_75t_R /
