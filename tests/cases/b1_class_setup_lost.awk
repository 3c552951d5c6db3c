# the B1 layout's memory_outputs class loses 6 ps of setup, past the 5 ps allowance
$1 == "classes" && $2 == "final" && $3 == "memory_outputs" && $4 == "slack" { $5 = sprintf("%.1f", $5 - 6.0) }
{ print }
