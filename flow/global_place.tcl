source flow/open.tcl
load_stage 3_scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# A buffer at each input pin keeps the port net short: the modelled driver is a BUFx2 outside the
# slice, which cannot hold 100 ps over a wire to the middle of the strip.
buffer_ports -inputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

report_design_area
save_stage 4_global_place
