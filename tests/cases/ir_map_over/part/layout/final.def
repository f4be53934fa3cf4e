VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144720 109080 ) ;
COMPONENTS 2 ;
- u_decode_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 99900 ) N ;
- u_fanout_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 69984 99900 ) N ;
END COMPONENTS
END DESIGN
