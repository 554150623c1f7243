VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 428000 196000 ) ;
COMPONENTS 9 ;
    - u_part0 mre_partition + FIXED ( 2000 114000 ) N ;
    - u_part1 mre_partition + FIXED ( 110000 114000 ) N ;
    - u_part2 mre_partition + FIXED ( 218000 114000 ) N ;
    - u_part3 mre_partition + FIXED ( 331000 114000 ) N ;
    - u_part4 mre_partition + FIXED ( 2000 2000 ) FS ;
    - u_part5 mre_partition + FIXED ( 110000 2000 ) FS ;
    - u_part6 mre_partition + FIXED ( 218000 2000 ) FS ;
    - u_part7 mre_partition + FIXED ( 326000 2000 ) FS ;
    - u_spine_buffer BUFx4_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
END COMPONENTS
END DESIGN
