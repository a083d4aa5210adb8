# LAYER ADJUSTMENTS
# M2 loses half its tracks to pin access and the M1 rails' vias, and M3 a third to the vias below.
# The placer does not read these, since they are set only now.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# SETUP MARGIN
# The repair after global routing keeps the 40 ps of the tree's repair (see clock_tree_done.tcl).
set ::env(SETUP_SLACK_MARGIN) 40
