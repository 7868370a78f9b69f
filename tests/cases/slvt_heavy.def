VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buf BUFx4_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_xor XOR2x1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_sram fakeram7_256x32 + FIXED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
