XOR2xp5_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL
XNOR2xp5_ASAP7_75t_L	XNOR2x1_ASAP7_75t_L
INVxp33_ASAP7_75t_SL	INVxp67_ASAP7_75t_SL
NAND2xp33_ASAP7_75t_SL	NAND2xp5_ASAP7_75t_SL
