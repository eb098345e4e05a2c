VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN igr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1080 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_fec.u_buffer.u_macro fakeregfile_128x64 + FIXED ( 10000 20000 ) E ;
    - u_fec.near_macro INVx1_ASAP7_75t_R + PLACED ( 9000 20250 ) N ;
    - u_fec.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 1080 ) FS ;
    - u_fec.stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32000 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 5 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 30000 60480 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -84 ) ( 16 0 )
        + PLACED ( 30240 60480 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 29000 60480 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 31000 60480 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 31500 60480 ) N ;
END PINS
NETS 5 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_fec.stage\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_fec.stage\[0\]$_DFF_P_ CLK ) ( u_fec.stage\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_fec.stage\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
