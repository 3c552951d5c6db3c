inv1 INVx1_ASAP7_75t_L
inv2 INVx2_ASAP7_75t_L
buf2 BUFx2_ASAP7_75t_L
buf4 BUFx4_ASAP7_75t_L
nand2 NAND2xp5_ASAP7_75t_L
nor2 NOR2xp33_ASAP7_75t_L
aoi21 AOI21xp5_ASAP7_75t_L
oai21 OAI21xp5_ASAP7_75t_L
aoi22 AOI22xp5_ASAP7_75t_L
xor2 XOR2xp5_ASAP7_75t_L
flop1 SDFHx1_ASAP7_75t_L
flop2 SDFHx1_ASAP7_75t_L
tie TIELOx1_ASAP7_75t_L
