# PATHS OF ECO 3
# The sequence bit from rec_ready and the take term, the bit to its port, the revision bit into
# ring_rdata[0], and the fix flop's two scan links.
lappend func_classes \
  {eco3_sequence {record sequence bit, into its flop} {setup hold} {} {{pins spare_30_flop0/D}}} \
  {eco3_sequence_ready {record sequence bit, from rec_ready} {setup hold} {{ports rec_ready}} {{pins spare_30_flop0/D}}} \
  {eco3_sequence_out {record sequence bit, to rec_data[48]} {setup hold} {} {{ports rec_data[48]}}} \
  {eco3_revision {revision bit, into ring_rdata[0]} {setup hold} {} {{pins u_control_regs/ring_rdata\[0\]$_DFFE_PP_/D}}}
lappend shift_classes \
  {eco3_scan_in {scan link into the fix flop} {setup hold} {} {{pins spare_30_flop0/SI}}} \
  {eco3_scan_out {scan link out of the fix flop} {setup hold} {{cells spare_30_flop0}}
    {{pins u_conn_update/wb_data\[1273\]$_DFFE_PP_/SI}}}
