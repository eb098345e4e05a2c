VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN igr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 190000 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_lane0 igr_lane + FIXED ( 5000 5000 ) N ;
    - u_lane1 igr_lane + FIXED ( 178000 5000 ) N ;
    - u_lane2 igr_lane + FIXED ( 350000 5000 ) N ;
    - u_lane3 igr_lane + FIXED ( 530000 20000 ) N ;
    - u_xtag.entry\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 190000 ) FS ;
    - u_xtag.entry\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 190000 ) FS ;
    - u_xtag.entry\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 190000 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 10000 200000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 11000 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 12000 200000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 13000 200000 ) N ;
END PINS
NETS 13 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_xtag.entry\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_a ( u_xtag.entry\[0\]$_DFF_P_ QN ) ( u_xtag.entry\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_b ( u_xtag.entry\[1\]$_DFF_P_ QN ) ( u_xtag.entry\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_c ( u_xtag.entry\[2\]$_DFF_P_ QN ) ( u_lane0 scan_in[0] ) + USE SIGNAL ;
    - chain_0_d ( u_lane0 scan_out[0] ) ( u_lane1 scan_in[0] ) + USE SIGNAL ;
    - chain_0_e ( u_lane1 scan_out[0] ) ( u_lane2 scan_in[0] ) + USE SIGNAL ;
    - chain_0_f ( u_lane2 scan_out[0] ) ( u_lane3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane0 scan_in[1] ) + USE SIGNAL ;
    - chain_1_a ( u_lane0 scan_out[1] ) ( u_lane1 scan_in[1] ) + USE SIGNAL ;
    - chain_1_b ( u_lane1 scan_out[1] ) ( u_lane2 scan_in[1] ) + USE SIGNAL ;
    - chain_1_c ( u_lane2 scan_out[1] ) ( u_lane3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_lane3 scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
