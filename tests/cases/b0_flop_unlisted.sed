# an added flop whose register the register list does not name
0,/^added u_counters\.mark/s/^added u_counters\.mark/added u_counters.peak/
