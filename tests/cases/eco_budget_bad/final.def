VERSION 5.8 ;
DESIGN eco_budget_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - gate_a AND2x2_ASAP7_75t_R + PLACED ( 5216 5000 ) N ;
    - gate_b AND2x2_ASAP7_75t_R + PLACED ( 6216 5000 ) N ;
    - gate_c AND2x2_ASAP7_75t_R + PLACED ( 7216 5000 ) N ;
    - gate_d AND2x2_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - eco_a INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - eco_b INVx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - eco_c INVx1_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
