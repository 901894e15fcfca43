VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ogma_llr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - in_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - rx_data[0] ( PIN rx_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net2 ( rebuffer1 Y ) ( in_word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( in_word\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
