source flow/setup.tcl
source flow/report.tcl
load_stage 3_1_global_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# design repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# tie cells and legal rows
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place
