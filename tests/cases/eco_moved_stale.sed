# a list of moved cells that lacks the first one
0,/^  "/{/^  "/d}
