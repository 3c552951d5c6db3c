# the die 1 um wider
s/^DIEAREA ( 0 0 ) ( 344358 216810 ) ;/DIEAREA ( 0 0 ) ( 345358 216810 ) ;/
