# req_valid moved two tracks along the north edge
/^    - req_valid + NET req_valid/,/;$/s/+ FIXED ( 171996 216560 ) N ;/+ FIXED ( 172212 216560 ) N ;/
