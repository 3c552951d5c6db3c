# a touched net that neither DEF holds
$a b1_no_such_net
