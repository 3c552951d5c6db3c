# the B1 layout's memory_outputs class loses 8 ps of setup, past the 5 ps allowance from its B0 slack
$1 == "classes" && $2 == "final" && $3 == "memory_outputs" && $4 == "slack" { $5 = sprintf("%.1f", $5 - 8.0) }
{ print }
