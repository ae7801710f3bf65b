source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)


# clock cells stay where the tree put them
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
puts "route: [llength $clock_cells] clock cells locked"

# first route, with its overflow map
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# repair on routed parasitics, setup with SLVT allowed and hold with it barred again
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $::env(SETUP_VT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# the moved and new cells get their routes again
global_route -start_incremental
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# the incremental route moves some long nets onto thin layers, so slew and hold are repaired
# once more on the final routes
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_final.rpt
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
