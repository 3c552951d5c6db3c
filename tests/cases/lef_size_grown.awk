# the block 1 um wider
$1 == "SIZE" { $2 += 1; $0 = "  " $0 }
{ print }
