VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caribou_mtb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 2102 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 77570 FS DO 2102 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_block_buffer.u_bank0.u_macro fakeram_256x128 + FIXED ( 30000 10000 ) E + HALO 2000 2000 2000 2000 ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 90000 40000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 32000 12000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 40000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 3240 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 79958 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 79958 ) N ;
    - row_tdata[0] + NET row_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 119988 30000 ) N ;
    - dig_tdata[0] + NET dig_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 79958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102000 79958 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - gated ( clock_buffer Y ) ( first_flop CLK ) ;
    - pclk ( PIN pclk ) ( second_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) ;
    - link ( first_flop QN ) ( second_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) ;
END NETS
END DESIGN
