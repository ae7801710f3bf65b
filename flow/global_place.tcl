source flow/setup.tcl
source flow/report.tcl
load_stage 2_2_pdn
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# cells first, pins where the floorplan left them
global_placement -skip_io -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)

# spare cells, then chains by location and the pins beside their logic
source flow/scan_domain.tcl
source flow/spares.tcl
source flow/scan_stitch.tcl
source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)

# port buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD_SITES) -pad_right $::env(PLACE_PAD_SITES)

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
