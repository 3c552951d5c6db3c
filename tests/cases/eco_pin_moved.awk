# req_valid moved two tracks along the north edge
/^    - / { pin = ($2 == "req_valid") }
pin && /\+ FIXED \( / { $4 = $4 + 216; $0 = "        " $0 }
{ print }
