VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN igr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 190000 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_lane0 igr_lane + FIXED ( 5000 5000 ) N ;
    - u_lane1 igr_lane + FIXED ( 178000 5000 ) N ;
    - u_lane2 igr_lane + FIXED ( 350000 5000 ) N ;
    - u_lane3 igr_lane + FIXED ( 530000 20000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
