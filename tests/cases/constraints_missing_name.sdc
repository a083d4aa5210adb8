create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports rec_ready]
# The FIFO has no register of this name, so the strict reading must stop here.
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_tapa_fifo/u_missing_sync/stage1*}]
