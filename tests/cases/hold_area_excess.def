VERSION 5.8 ;
DESIGN hold_excess ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 8500 1080 ) N ;
END COMPONENTS
END DESIGN
