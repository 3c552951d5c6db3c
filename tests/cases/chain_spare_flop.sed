# a chained flop renamed as a spare flop, with its clock on a spare group's tie net as an unused spare has it
s/^ SDFHx1_ASAP7_75t_R \\u_queue0\.g_entry\[0\]\.stored\[55\]\$_DFF_P_  (\.CLK([^)]*),/ SDFHx1_ASAP7_75t_R spare_g99_flop1 (.CLK(spare_g99_tie_net),/
