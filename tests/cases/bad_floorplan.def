VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN multicast_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 444150 150930 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 8145 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 8145 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t 2160 148500 N DO 8145 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - g_bank\[0\].u_sram fakeram_256x128 + FIXED ( 21924 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[1\].u_sram fakeram_256x128 + FIXED ( 55944 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[2\].u_sram fakeram_256x128 + FIXED ( 74682 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[3\].u_sram fakeram_256x128 + FIXED ( 108702 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[4\].u_sram fakeram_256x128 + FIXED ( 127440 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[5\].u_sram fakeram_256x128 + FIXED ( 161460 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[6\].u_sram fakeram_256x128 + FIXED ( 180198 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[7\].u_sram fakeram_256x128 + FIXED ( 214218 46710 ) N + HALO 500 500 500 500 ;
    - g_bank\[8\].u_sram fakeram_256x128 + FIXED ( 232956 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[9\].u_sram fakeram_256x128 + FIXED ( 266976 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[10\].u_sram fakeram_256x128 + FIXED ( 285714 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[11\].u_sram fakeram_256x128 + FIXED ( 319734 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[12\].u_sram fakeram_256x128 + FIXED ( 338472 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[13\].u_sram fakeram_256x128 + FIXED ( 372492 46710 ) N + HALO 1080 1080 1080 1080 ;
    - g_bank\[14\].u_sram fakeram_256x128 + FIXED ( 391230 46710 ) FN + HALO 1080 1080 1080 1080 ;
    - g_bank\[15\].u_sram fakeram_256x128 + FIXED ( 425250 46710 ) N + HALO 1080 1080 1080 1080 ;
    - held_q DFFHQNx1_ASAP7_75t_R + PLACED ( 39042 60210 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -73314 ) ( 800 73314 )
        + FIXED ( 434460 75465 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -73314 -800 ) ( 73314 800 )
        + FIXED ( 222060 75465 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 222060 150888 ) N ;
    - lookup_valid[0] + NET lookup_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29652 150888 ) N ;
    - lookup_valid[1] + NET lookup_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 139596 150888 ) N ;
    - lookup_valid[2] + NET lookup_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84636 150888 ) N ;
    - lookup_valid[3] + NET lookup_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 194604 150888 ) N ;
    - lookup_valid[4] + NET lookup_valid[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 249564 150888 ) N ;
    - lookup_valid[5] + NET lookup_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 304524 150888 ) N ;
    - lookup_valid[6] + NET lookup_valid[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 359532 150888 ) N ;
    - lookup_valid[7] + NET lookup_valid[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 414492 150888 ) N ;
    - egress_valid[0] + NET egress_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29652 42 ) N ;
    - egress_valid[8] + NET egress_valid[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84588 42 ) N ;
    - egress_valid[16] + NET egress_valid[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 194556 42 ) N ;
    - egress_valid[24] + NET egress_valid[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 194556 42 ) N ;
    - egress_valid[32] + NET egress_valid[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 249564 42 ) N ;
    - egress_valid[40] + NET egress_valid[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 304524 42 ) N ;
    - egress_valid[48] + NET egress_valid[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 359484 42 ) N ;
    - egress_valid[56] + NET egress_valid[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 414492 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 75612 ) N ;
    - config_in_valid + NET config_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 444108 75612 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 72664 45630 ) ( 74682 131790 ) ;
    - PLACEMENT RECT ( 125422 45630 ) ( 127440 131790 ) ;
    - PLACEMENT RECT ( 178180 45630 ) ( 180198 131790 ) ;
    - PLACEMENT RECT ( 283696 45630 ) ( 285714 131790 ) ;
    - PLACEMENT RECT ( 336454 45630 ) ( 338472 131790 ) ;
    - PLACEMENT RECT ( 389212 45630 ) ( 391230 131790 ) ;
END BLOCKAGES
NETS 3 ;
    - clk ( PIN clk ) ( held_q CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( held_q D ) + USE SIGNAL ;
    - egress_valid[0] ( PIN egress_valid[0] ) ( held_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
