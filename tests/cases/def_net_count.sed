# a NETS header whose count is not the number of nets below it
s/^NETS [0-9]* ;$/NETS 1 ;/
