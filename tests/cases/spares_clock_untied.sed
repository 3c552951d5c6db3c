# the clock pin of one spare flop cut from its tie net
s/ ( spare_g5_flop1 CLK )//
