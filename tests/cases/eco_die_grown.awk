# the die 1 um wider
/^DIEAREA / { $7 = $7 + 1000 }
{ print }
