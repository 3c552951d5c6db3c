s/^  assign loop_rst_n = rst_n & core_running;$/  assign loop_rst_n = rst_n \& 1'b1;/
