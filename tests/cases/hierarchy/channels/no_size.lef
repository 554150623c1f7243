VERSION 5.8 ;
MACRO mre_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 49.9 0 50.1 0.2 ;
    END
  END core_clk
END mre_partition
END LIBRARY
