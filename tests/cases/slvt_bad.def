VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241380 160920 ) ;
COMPONENTS 4 ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 10000 10800 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 12000 10800 ) N ;
    - slow_0 INVx2_ASAP7_75t_R + PLACED ( 14000 10800 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
END COMPONENTS
END DESIGN
