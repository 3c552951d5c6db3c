# scales one nonzero value of the given column in the first table of "Metal <metal> <kind>"
/^Metal / { armed = !done && $0 ~ ("^Metal " metal " " kind "( |$)") }
armed && /^DIST count [1-9]/ { inside = 1 }
/^END DIST$/ { inside = 0 }
inside && NF == 4 && $column != 0 && !done { $column = $column * factor; done = 1 }
{ print }
