VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN multicast_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - bank_0 fakeram_256x128 + FIRM ( 2000 2000 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 1500 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
