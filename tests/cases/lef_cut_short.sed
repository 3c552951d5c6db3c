# the LEF cut off after its pins
/^  OBS/,$d
