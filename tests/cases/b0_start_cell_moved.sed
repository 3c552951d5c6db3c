# a removed start cell reported as moved
0,/^removed /s/^removed /moved /
