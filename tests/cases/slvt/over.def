VERSION 5.8 ;
DESIGN mre_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 88020 ) ;
COMPONENTS 11 ;
    - u_engine/u_group_table/u_macro fakeram7_256x32 + FIXED ( 99640 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 270 ) N ;
    - g_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - g_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - g_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 270 ) N ;
    - g_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 270 ) N ;
    - g_4 NAND2xp5_ASAP7_75t_SL
      + PLACED ( 8000 270 ) N ;
    - g_5 BUFx2_ASAP7_75t_L + PLACED ( 9000 270 ) N ;
    - g_6 BUFx2_ASAP7_75t_L + PLACED ( 10000 270 ) N ;
    - g_7 INVx1_ASAP7_75t_R + PLACED ( 11000 270 ) N ;
END COMPONENTS
END DESIGN
