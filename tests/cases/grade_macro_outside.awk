# the first data macro of bank 0 moved onto the die's west edge, outside the core
/^    - u_bank0\.u_data0\.u_macro fakeram7_256x256 \+ FIXED \( / { $7 = 0; $0 = "    " $0 }
{ print }
