# Bad input for scripts/check_slvt.tcl: 2 of 5 logic cells are SLVT (40%); the tap, decap and filler are not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_inv2 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- u_decap0 DECAPx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
- u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
