VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BULKx40
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 2.7 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END BULKx40

END LIBRARY
