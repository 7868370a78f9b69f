VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_filled ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 12 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buf BUFx4_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 4536 270 ) FS ;
    - u_sram fakeram7_256x32 + FIXED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
