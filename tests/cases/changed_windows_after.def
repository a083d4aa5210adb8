VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN changed_windows_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241380 160920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4390 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via1_2_1080_18_1_30_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 30  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_keep BUFx2_ASAP7_75t_R + PLACED ( 235008 2160 ) N ;
    - u_move INVx1_ASAP7_75t_R + PLACED ( 50004 2160 ) N ;
    - u_new BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 51084 2160 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 50706 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 1000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 239220 2160 )
      NEW M5 24 + SHAPE STRIPE ( 100000 2160 ) ( 100000 5000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 3000 2160 ) via1_2_1080_18_1_30_36_36 ;
END SPECIALNETS
NETS 4 ;
    - n1 ( u_keep Y ) ( u_move A ) + USE SIGNAL
      + ROUTED M2 ( 235100 2295 ) ( 236200 * )
      NEW M3 ( 235100 2295 ) ( * 12000 )
      NEW M2 ( 235100 12000 ) VIA23
      NEW M1 ( 235100 2295 ) VIA12 ;
    - n2 ( u_new A ) + USE SIGNAL
      + ROUTED M2 ( 51100 2295 ) ( 52000 * )
      NEW M2 ( 52000 2295 ) RECT ( -10 -9 10 9 ) ;
    - n3 ( u_keep A ) ( TAP_0 X ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 2200 2300 ) ( * 4000 )
      NEW M2 ( 2200 4000 ) RECT ( -10 -9 10 9 )
      NEW M2 TAPER ( 2200 2300 ) VIA23 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
