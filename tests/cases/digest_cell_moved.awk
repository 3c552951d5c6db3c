# a start cell moved one site to the east
/^    - hold16454 / { for (i = 1; i < NF; i++) if ($i == "PLACED") { $(i + 2) += 54; break }; $0 = "    " $0 }
{ print }
