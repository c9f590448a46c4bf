# Bank 1 has no SRAM, lane 3 has a clock gate but no registers, and lookup_valid[3] is unplaced (every other unit is left out)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN multicast_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 428760 145800 ) ;
COMPONENTS 4 ;
    - bank\[0\].bank.sram.macro fakeram_256x128 + FIXED ( 22086 41040 ) FN + HALO 540 1080 540 1080 ;
    - bank\[0\].bank.read_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40176 41040 ) N ;
    - bank\[1\].bank.read_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + SOURCE NETLIST
      + PLACED ( 52380 41310 ) FS ;
    - lane\[3\].lane.clock_gate ICGx1_ASAP7_75t_R + PLACED ( 167022 138240 ) N ;
END COMPONENTS
PINS 2 ;
    - lookup_valid[3] + NET lookup_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 ) ;
    - lookup_credit[3] + NET lookup_credit[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 163404 145758 ) N ;
END PINS
END DESIGN
