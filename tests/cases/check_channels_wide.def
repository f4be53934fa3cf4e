# Bad input for scripts/check_channels.tcl: the channel between u_part1 and u_part2 is 12.096 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iris_rdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 622080 169020 ) ;
COMPONENTS 4 ;
- u_part0 rdu_part + FIXED ( 5184 5130 ) N ;
- u_part1 rdu_part + FIXED ( 159840 5130 ) N ;
- u_part2 rdu_part + FIXED ( 316656 5130 ) N ;
- u_part3 rdu_part + FIXED ( 471312 5130 ) N ;
END COMPONENTS
END DESIGN
