# a core one site wider than release 1.0's
s/^set core_size {\([0-9.]*\) /set core_size {337.500 /
