MACRO INVxp33_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVxp33_ASAP7_75t_SL

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_SL

MACRO NAND2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END NAND2x1_ASAP7_75t_SL

MACRO XOR2xp5_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END XOR2xp5_ASAP7_75t_SL

MACRO XOR2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END XOR2x1_ASAP7_75t_SL

MACRO XNOR2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END XNOR2x1_ASAP7_75t_SL

