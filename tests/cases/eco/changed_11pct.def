# g_3 is swapped but also moved, and g_12 is removed
# expect FAIL eco_check mre_partition: 11.11% changed, above 10%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 24 ;
    - u_engine.u_node_bank0.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - u_window.u_window_ram0.u_macro fakeregfile_128x64 + FIXED ( 20000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 12000 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 12000 540 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 19000 270 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19000 540 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 19500 540 ) FS ;
    - g_0 SDFHx1_ASAP7_75t_R + PLACED ( 12500 270 ) N ;
    - g_1 SDFHx1_ASAP7_75t_R + PLACED ( 14500 270 ) N ;
    - g_2 SDFHx1_ASAP7_75t_L
      + PLACED ( 16500 270 ) N ;
    - g_3 XOR2x1_ASAP7_75t_SL + PLACED ( 12554 540 ) FS ;
    - g_4 XNOR2x1_ASAP7_75t_L + PLACED ( 13500 540 ) FS ;
    - g_5 INVx1_ASAP7_75t_R
      + SOURCE TIMING
      + PLACED ( 14500 540 ) FS ;
    - g_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 15000 540 ) FS ;
    - g_7 NAND2xp5_ASAP7_75t_R + PLACED ( 15500 540 ) FS ;
    - g_8 NOR2xp33_ASAP7_75t_R + PLACED ( 16000 540 ) FS ;
    - g_9 AOI21xp5_ASAP7_75t_R + PLACED ( 16500 540 ) FS ;
    - g_10 BUFx2_ASAP7_75t_R + PLACED ( 17000 540 ) FS ;
    - g_11 BUFx2_ASAP7_75t_L + PLACED ( 17500 540 ) FS ;
    - g_13 INVx2_ASAP7_75t_SL + PLACED ( 13000 810 ) N ;
    - g_14 OAI22xp5_ASAP7_75t_R + PLACED ( 13500 810 ) N ;
    - g_15 AO21x1_ASAP7_75t_L + PLACED ( 14500 810 ) N ;
    - g_16 XOR2x1_ASAP7_75t_R + PLACED ( 15500 810 ) N ;
    - g_17 TIELOx1_ASAP7_75t_L + PLACED ( 16500 810 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 29984 19000 ) N
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 16 19000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 15000 72 ) N ;
    - rel_valid[0] + NET rel_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 18000 19928 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( g_0 CLK ) ( g_1 CLK ) ( g_2 CLK ) ;
END NETS
END DESIGN
