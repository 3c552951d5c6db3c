# the tag macro of bank 0 moved 1 um to the east
s/^\(    - u_bank0\.u_tag\.u_macro fakeram7_64x256 + FIXED ( \)53785 /\154785 /
