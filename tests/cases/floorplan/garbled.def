VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 88020 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
PLACEMENT_DENSITY 0.6 ;
COMPONENTS 1 ;
    - u_engine/u_group_table/u_macro fakeram7_256x32 + FIXED ( 99640 0 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 54000 0 ) N ;
END PINS
END DESIGN
