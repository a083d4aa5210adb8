VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241380 160920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4390 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 2160 158490 N DO 4390 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_reorder_a/u_ram_low/u_macro fakeram_256x128 + FIXED ( 26622 69696 ) FN ;
    - u_reorder_b/u_ram_high/u_macro fakeram_256x64 + FIXED ( 26622 7296 ) FN ;
    - u_reorder_a/u_ram_high/u_macro fakeram_256x64 + FIXED ( 55350 111552 ) N ;
    - u_reorder_b/u_ram_low/u_macro fakeram_256x128 + FIXED ( 55350 7296 ) N ;
    - u_key_table/u_way0/u_macro fakeram_256x128 + FIXED ( 77220 69696 ) FN ;
    - u_key_table/u_way1/u_macro fakeram_256x128 + FIXED ( 104058 7296 ) FN ;
    - u_key_table/u_way2/u_macro fakeram_256x128 + FIXED ( 132786 69696 ) S ;
    - u_key_table/u_way3/u_macro fakeram_256x128 + FIXED ( 159624 7296 ) N ;
    - u_conn_update/u_bank0/u_macro fakeram_256x128 + FIXED ( 181494 69696 ) FN ;
    - u_conn_update/u_bank1/u_macro fakeram_256x128 + FIXED ( 205000 7296 ) N ;
END COMPONENTS
END DESIGN
