VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iris_rdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619056 169020 ) ;
COMPONENTS 6 ;
- u_ingress_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 299892 139860 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 609984 159840 ) N ;
- u_part0 rdu_part + FIXED ( 5184 5130 ) N ;
- u_part1 rdu_part + FIXED ( 159840 5130 ) N ;
- u_part2 rdu_part + FIXED ( 314496 5130 ) N ;
- u_part3 rdu_part + FIXED ( 469152 5130 ) N ;
END COMPONENTS
END DESIGN
