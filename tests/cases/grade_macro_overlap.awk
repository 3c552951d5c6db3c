# the second write-buffer register file placed 1 um above the first, across it
/^    - u_write_buffer\.u_rf0\.u_macro fakeregfile_64x64 \+ FIXED \( / { x = $7; y = $8 }
/^    - u_write_buffer\.u_rf1\.u_macro fakeregfile_64x64 \+ FIXED \( / { $7 = x; $8 = y + 1000; $0 = "    " $0 }
{ print }
