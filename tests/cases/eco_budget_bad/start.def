VERSION 5.8 ;
DESIGN eco_budget_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - gate_a AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - gate_b AND2x2_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - gate_c AND2x2_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
    - gate_d AND2x2_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 5000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
