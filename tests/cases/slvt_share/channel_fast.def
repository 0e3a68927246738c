VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hte_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_c0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_c1 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_c2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_c3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_c4 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_c5 INVx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_c6 INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_c7 INVx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_c8 INVx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - u_r DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 9500 0 ) N ;
END COMPONENTS
END DESIGN
