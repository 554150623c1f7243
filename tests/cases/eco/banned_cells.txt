# a few of the kit update's banned masters
XOR2xp5_ASAP7_75t_SL
XOR2xp5_ASAP7_75t_R
XOR2xp5_ASAP7_75t_L
XNOR2xp5_ASAP7_75t_SL
XNOR2xp5_ASAP7_75t_R
XNOR2xp5_ASAP7_75t_L
INVxp33_ASAP7_75t_SL
NAND2xp33_ASAP7_75t_SL
NOR2xp33_ASAP7_75t_SL
