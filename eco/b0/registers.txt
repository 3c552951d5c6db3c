# registers of revision B0 by RTL name, bits as low:high
new u_req_in.demand[0:19]
new u_counters.mark[0:19]
new u_counters.snap_data[98:117]
new u_ring_node.shadow[98:117]
changed u_ring_node.ring_out_data[0:19]
