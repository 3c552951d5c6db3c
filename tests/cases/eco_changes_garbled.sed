# a line of the change list that names no kind of change
1s/^[a-z]* /shifted /
