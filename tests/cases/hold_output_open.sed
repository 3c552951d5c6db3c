/^ HB1xp67_ASAP7_75t_R hold[0-9]* (/{N;s/\.Y([^)]*)/.Y()/}
