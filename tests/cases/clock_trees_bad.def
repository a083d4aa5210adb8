VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_stitcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 20 ;
    - ff_tapa_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 80000 ) N ;
    - ff_tapa_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 82160 ) N ;
    - ff_tapb_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 20000 ) N ;
    - ff_tapb_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 22160 ) N ;
    - tapb_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - tapb_delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - tapb_delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
    - tapb_delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - ff_core_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - ff_core_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 52160 ) N ;
    - core_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - core_delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - core_delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
    - core_delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 26000 50000 ) N ;
    - core_delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 20000 54000 ) N ;
    - core_delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 22000 54000 ) N ;
    - core_delay_6 HB4xp67_ASAP7_75t_R + PLACED ( 24000 54000 ) N ;
    - core_delay_7 HB4xp67_ASAP7_75t_R + PLACED ( 26000 54000 ) N ;
    - u_ram/u_macro fakeram_256x64 + PLACED ( 60000 10000 ) N ;
    - u_pass_through/pt_stage1_late DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 54320 ) N ;
END COMPONENTS
PINS 7 ;
    - tapa_fclk + NET tapa_fclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 81000 ) N ;
    - tapa_lane_data[0] + NET tapa_lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 80000 ) N ;
    - tapa_lane_data[1] + NET tapa_lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 82000 ) N ;
    - tapb_fclk + NET tapb_fclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) N ;
    - tapb_lane_data[0] + NET tapb_lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - tapb_lane_data[1] + NET tapb_lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 22000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
END PINS
NETS 19 ;
    - tapa_fclk ( PIN tapa_fclk ) ( ff_tapa_0 CLK ) ( ff_tapa_1 CLK ) ;
    - tapa_lane_data[0] ( PIN tapa_lane_data[0] ) ( ff_tapa_0 D ) ;
    - tapa_lane_data[1] ( PIN tapa_lane_data[1] ) ( ff_tapa_1 D ) ;
    - tapb_fclk ( PIN tapb_fclk ) ( ff_tapb_0 CLK ) ( tapb_delay_0 A ) ;
    - tapb_delay_net_0 ( tapb_delay_0 Y ) ( tapb_delay_1 A ) ;
    - tapb_delay_net_1 ( tapb_delay_1 Y ) ( tapb_delay_2 A ) ;
    - tapb_delay_net_2 ( tapb_delay_2 Y ) ( tapb_delay_3 A ) ;
    - tapb_late_clock ( tapb_delay_3 Y ) ( ff_tapb_1 CLK ) ;
    - tapb_lane_data[0] ( PIN tapb_lane_data[0] ) ( ff_tapb_0 D ) ;
    - tapb_lane_data[1] ( PIN tapb_lane_data[1] ) ( ff_tapb_1 D ) ;
    - core_clk ( PIN core_clk ) ( ff_core_0 CLK ) ( core_delay_0 A ) ( u_ram/u_macro clk ) ;
    - core_delay_net_0 ( core_delay_0 Y ) ( core_delay_1 A ) ;
    - core_delay_net_1 ( core_delay_1 Y ) ( core_delay_2 A ) ;
    - core_delay_net_2 ( core_delay_2 Y ) ( core_delay_3 A ) ;
    - core_delay_net_3 ( core_delay_3 Y ) ( core_delay_4 A ) ;
    - core_delay_net_4 ( core_delay_4 Y ) ( core_delay_5 A ) ;
    - core_delay_net_5 ( core_delay_5 Y ) ( core_delay_6 A ) ;
    - core_delay_net_6 ( core_delay_6 Y ) ( core_delay_7 A ) ;
    - core_late_clock ( core_delay_7 Y ) ( ff_core_1 CLK ) ( u_pass_through/pt_stage1_late CLK ) ;
END NETS
END DESIGN
