create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name tapa_fclk -period 1599.84 [get_ports tapa_fclk]
create_clock -name tapb_fclk -period 1599.84 [get_ports tapb_fclk]
source /opt/signoff/sdc.tcl
