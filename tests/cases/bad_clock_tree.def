VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN multicast_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 145800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - bank\[0\].bank.sram.macro fakeram_256x128 + FIXED ( 4000 41040 ) FN ;
    - bank\[1\].bank.sram.macro fakeram_256x128 + FIXED ( 36000 41040 ) N ;
    - bank\[2\].bank.sram.macro fakeram_256x128 + FIXED ( 60000 41040 ) FN ;
    - bank\[3\].bank.sram.macro fakeram_256x128 + FIXED ( 92000 41040 ) N ;
    - clock_root BUFx24_ASAP7_75t_L + PLACED ( 60000 135540 ) N ;
    - clock_tap_0 BUFx16f_ASAP7_75t_L + PLACED ( 28000 72900 ) N ;
    - clock_tap_1 BUFx16f_ASAP7_75t_L + PLACED ( 84000 20000 ) N ;
    - held_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - bank_clock_0 BUFx24_ASAP7_75t_L + PLACED ( 25000 90000 ) N ;
    - bank_clock_1 BUFx24_ASAP7_75t_L + PLACED ( 30000 90000 ) N ;
    - bank\[0\].bank.low_gate.icg ICGx4_ASAP7_75t_R + PLACED ( 24000 60000 ) N ;
    - bank\[0\].bank.high_gate.icg ICGx4_ASAP7_75t_R + PLACED ( 24000 61000 ) N ;
    - bank\[1\].bank.low_gate.icg ICGx4_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - bank\[1\].bank.high_gate.icg ICGx4_ASAP7_75t_R + PLACED ( 30000 61000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( clock_tap_0 A ) ( clock_tap_1 A ) ( held_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 28000 72900 ) ( 84000 * )
      NEW M7 ( 60000 72900 ) ( * 135540 ) ;
    - clock_tap_0 ( clock_tap_0 Y ) ( bank_clock_0 A ) + USE CLOCK ;
    - clock_tap_1 ( clock_tap_1 Y ) ( bank_clock_1 A ) + USE CLOCK ;
    - bank_clock_0 ( bank_clock_0 Y ) ( bank\[0\].bank.sram.macro clk ) ( bank\[0\].bank.low_gate.icg CLK ) + USE CLOCK ;
    - bank_clock_1 ( bank_clock_1 Y ) ( bank\[1\].bank.sram.macro clk ) ( bank\[1\].bank.low_gate.icg CLK )
      ( bank\[1\].bank.high_gate.icg CLK ) + USE CLOCK ;
END NETS
END DESIGN
