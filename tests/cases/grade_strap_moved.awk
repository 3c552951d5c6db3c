# VDD's second M9 strap moved 1 um to the west, in the supply pin and in its wire
/^    - VDD \+ NET VDD / { in_pin = 1 }
in_pin && $2 == "LAYER" && $3 == "M9" && ++strap == 2 {
  centre = ($5 + $9) / 2
  $5 -= 1000; $9 -= 1000; $0 = "        " $0
}
in_pin && $2 == "FIXED" { strap_x = $4 + centre; in_pin = 0 }
/^    - VDD \( PIN VDD \)/ { in_wires = 1 }
/^    - VSS \( PIN VSS \)/ { in_wires = 0 }
in_wires && $2 == "M9" && $8 == strap_x {
  for (field = 1; field < NF; field++) if ($field == "(" && $(field + 1) != "*") $(field + 1) -= 1000
  $0 = "      " $0
}
{ print }
