VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mre_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mre_partition 0 0 ;
  SIZE 2.16 BY 2.16 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.988 0.100 1.012 ;
    END
  END core_clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.508 0.100 0.532 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.060 0.508 2.160 0.532 ;
    END
  END q
END mre_partition

END LIBRARY
