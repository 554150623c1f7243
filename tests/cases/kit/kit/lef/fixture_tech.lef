VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
END M1
END LIBRARY
