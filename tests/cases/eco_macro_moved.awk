# the tag macro of bank 0 moved 1 um to the east
/^    - u_bank0\.u_tag\.u_macro fakeram7_64x256 \+ FIXED \( / { $7 = $7 + 1000; $0 = "    " $0 }
{ print }
