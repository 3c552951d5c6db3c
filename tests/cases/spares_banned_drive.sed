# a spare gate of a drive that the late kit bans
s/^\(    - spare_g12_aoi21 \)AOI21xp5_ASAP7_75t_L /\1AOI21xp33_ASAP7_75t_L /
