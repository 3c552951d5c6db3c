# clk_core's pin shape moved 0.096 um to the east
$1 == "PIN" && $2 == "clk_core" { pin = 1 }
pin && $1 == "RECT" { $2 += 0.096; $4 += 0.096; $0 = "        " $0; pin = 0 }
{ print }
