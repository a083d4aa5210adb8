VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200880 160920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 2160 158490 N DO 3640 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
END COMPONENTS
END DESIGN
