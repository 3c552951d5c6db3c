s/^changed u_ring_node.ring_out_data\[0:19\]$/changed u_ring_node.ring_out_data 0 to 19/
