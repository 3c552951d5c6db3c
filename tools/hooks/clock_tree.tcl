# clock tree, with laypnr's own bound on skew
# The caller sets clock_root_buffer, clock_buffers and clock_max_skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
