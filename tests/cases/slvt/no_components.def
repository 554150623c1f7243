VERSION 5.8 ;
DESIGN mre_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 88020 ) ;
END DESIGN
