s/^new u_counters.mark\[0:19\]$/new u_counters.mark[0:20]/
