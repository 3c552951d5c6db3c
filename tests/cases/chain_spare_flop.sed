# a chained flop renamed as a spare flop
s/^ SDFHx1_ASAP7_75t_R \\u_queue0\.g_entry\[0\]\.stored\[55\]\$_DFF_P_  (/ SDFHx1_ASAP7_75t_R spare_g99_flop1 (/
