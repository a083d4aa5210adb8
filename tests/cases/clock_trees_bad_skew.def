VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
COMPONENTS 29 ;
    - ff_tapa_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 180000 ) N ;
    - ff_tapa_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 182160 ) N ;
    - ff_tapb_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 20000 ) N ;
    - ff_tapb_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 22160 ) N ;
    - u_reorder_a/u_ram_low/u_macro fakeram_256x128 + PLACED ( 20000 16432 ) N ;
    - u_reorder_a/u_ram_high/u_macro fakeram_256x64 + PLACED ( 21000 58336 ) N ;
    - u_reorder_b/u_ram_low/u_macro fakeram_256x128 + PLACED ( 22000 16432 ) N ;
    - u_reorder_b/u_ram_high/u_macro fakeram_256x64 + PLACED ( 23000 58336 ) N ;
    - u_key_table/u_way0/u_macro fakeram_256x128 + PLACED ( 24000 16432 ) N ;
    - u_key_table/u_way1/u_macro fakeram_256x128 + PLACED ( 25000 16432 ) N ;
    - u_key_table/u_way2/u_macro fakeram_256x128 + PLACED ( 26000 16432 ) N ;
    - u_key_table/u_way3/u_macro fakeram_256x128 + PLACED ( 27000 16432 ) N ;
    - u_conn_update/u_bank0/u_macro fakeram_256x128 + PLACED ( 40000 12432 ) N ;
    - u_conn_update/u_bank1/u_macro fakeram_256x128 + PLACED ( 41000 12432 ) N ;
    - core_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 19000 101080 ) N ;
    - core_leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 20000 101080 ) N ;
    - core_leaf_2 BUFx4_ASAP7_75t_R + PLACED ( 21000 101080 ) N ;
    - core_leaf_3 BUFx4_ASAP7_75t_R + PLACED ( 22000 101080 ) N ;
    - core_leaf_4 BUFx4_ASAP7_75t_R + PLACED ( 23000 101080 ) N ;
    - core_leaf_5 BUFx4_ASAP7_75t_R + PLACED ( 24000 101080 ) N ;
    - core_leaf_6 BUFx4_ASAP7_75t_R + PLACED ( 25000 101080 ) N ;
    - core_leaf_7 BUFx4_ASAP7_75t_R + PLACED ( 26000 101080 ) N ;
    - core_leaf_8 BUFx4_ASAP7_75t_R + PLACED ( 39000 94920 ) N ;
    - core_leaf_9 BUFx4_ASAP7_75t_R + PLACED ( 40000 94920 ) N ;
    - core_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 10000 96000 ) N ;
    - stage_one_buffer BUFx2_ASAP7_75t_R + PLACED ( 14000 98160 ) N ;
    - u_pass_through/pt_stage1_data_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 98160 ) N ;
    - ff_core_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 96000 ) N ;
    - ff_core_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 93840 ) N ;
END COMPONENTS
PINS 8 ;
    - tapa_fclk + NET tapa_fclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 181000 ) N ;
    - tapa_lane_data[0] + NET tapa_lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 180000 ) N ;
    - tapa_lane_data[1] + NET tapa_lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 182000 ) N ;
    - tapb_fclk + NET tapb_fclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) N ;
    - tapb_lane_data[0] + NET tapb_lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - tapb_lane_data[1] + NET tapb_lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 22000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 98000 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
END PINS
NETS 20 ;
    - tapa_fclk ( PIN tapa_fclk ) ( ff_tapa_0 CLK ) ( ff_tapa_1 CLK ) ;
    - tapa_lane_data[0] ( PIN tapa_lane_data[0] ) ( ff_tapa_0 D ) ;
    - tapa_lane_data[1] ( PIN tapa_lane_data[1] ) ( ff_tapa_1 D ) ;
    - tapb_fclk ( PIN tapb_fclk ) ( ff_tapb_0 CLK ) ( ff_tapb_1 CLK ) ;
    - tapb_lane_data[0] ( PIN tapb_lane_data[0] ) ( ff_tapb_0 D ) ;
    - tapb_lane_data[1] ( PIN tapb_lane_data[1] ) ( ff_tapb_1 D ) ;
    - core_clk ( PIN core_clk ) ( core_delay_0 A )
      ( core_leaf_0 A ) ( core_leaf_1 A ) ( core_leaf_2 A ) ( core_leaf_3 A ) ( core_leaf_4 A )
      ( core_leaf_5 A ) ( core_leaf_6 A ) ( core_leaf_7 A ) ( core_leaf_8 A ) ( core_leaf_9 A ) ;
    - core_late_clock ( core_delay_0 Y ) ( ff_core_0 CLK ) ( ff_core_1 CLK ) ( stage_one_buffer A ) ;
    - stage_one_clock ( stage_one_buffer Y ) ( u_pass_through/pt_stage1_data_0 CLK ) ;
    - core_leaf_clock_0 ( core_leaf_0 Y ) ( u_reorder_a/u_ram_low/u_macro clk ) ;
    - core_leaf_clock_1 ( core_leaf_1 Y ) ( u_reorder_a/u_ram_high/u_macro clk ) ;
    - core_leaf_clock_2 ( core_leaf_2 Y ) ( u_reorder_b/u_ram_low/u_macro clk ) ;
    - core_leaf_clock_3 ( core_leaf_3 Y ) ( u_reorder_b/u_ram_high/u_macro clk ) ;
    - core_leaf_clock_4 ( core_leaf_4 Y ) ( u_key_table/u_way0/u_macro clk ) ;
    - core_leaf_clock_5 ( core_leaf_5 Y ) ( u_key_table/u_way1/u_macro clk ) ;
    - core_leaf_clock_6 ( core_leaf_6 Y ) ( u_key_table/u_way2/u_macro clk ) ;
    - core_leaf_clock_7 ( core_leaf_7 Y ) ( u_key_table/u_way3/u_macro clk ) ;
    - core_leaf_clock_8 ( core_leaf_8 Y ) ( u_conn_update/u_bank0/u_macro clk ) ;
    - core_leaf_clock_9 ( core_leaf_9 Y ) ( u_conn_update/u_bank1/u_macro clk ) ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ( u_pass_through/pt_stage1_data_0 D ) ;
END NETS
END DESIGN
