VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN herbarium_dqp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_a NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_c BUFx4_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_e AO21x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_f INVx1_ASAP7_75t_SL
      + PLACED ( 5000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_ram fakeram_32x46 + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
