VERSION 5.8 ;
DESIGN eco_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - ram fakeram_256x64 + FIXED ( 2000 1000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 5500 5000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 7200 5000 ) N ;
    - gate_a AND2x4_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - gate_b AND2x2_ASAP7_75t_R + PLACED ( 9200 5000 ) N ;
    - eco_gate OR2x2_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 11000 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 6000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) + USE POWER ;
    - VDD ( * VDD ) + ROUTED M2 72 + SHAPE STRIPE ( 0 100 ) ( 20000 100 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0 Y ) ( flop_a CLK ) ( ram clk ) + USE CLOCK ;
    - clk_new ( clkbuf_0 Y ) ( flop_b CLK ) ( flop_c CLK ) + USE CLOCK ;
END NETS
END DESIGN
