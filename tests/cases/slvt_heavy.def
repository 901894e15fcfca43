VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inv_0 INVx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inv_1 INVx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - buf_1 BUFx4_ASAP7_75t_SL
      + PLACED ( 3240 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - xor_0 XOR2xp5_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
    - ram_0 fakeram_256x128 + PLACED ( 6480 0 ) N ;
END COMPONENTS
END DESIGN
