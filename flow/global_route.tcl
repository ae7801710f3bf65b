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

# hold repair leaves a few scan inputs between gated fill-bank clocks unrepaired while it keeps
# adding buffers elsewhere, so its iterations are capped and each pin still short of the margin
# gets a chain of delay buffers of its own, where setup allows
proc pad_hold {} {
  global pad_index
  set step $::env(HOLD_PAD_STEP_PS)
  set short {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_MARGIN_PS)] {
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set padded 0
  foreach {name slack} $short {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set count [expr {int(ceil(($::env(HOLD_MARGIN_PS) - $slack) / $step))}]
    if {[get_property $pin slack_max] < $::env(SETUP_MARGIN_PS) + 2.0 * $step * $count} {
      puts "route: $name short of hold by [format %.1f $slack] ps, left for lack of setup slack"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins [get_pins $name] -location $location \
        -buffer_name holdpad_$pad_index -net_name holdpadnet_$pad_index
      incr pad_index
    }
    incr padded
  }
  puts "route: [expr {[llength $short] / 2}] pins short of the hold margin at fast, $padded padded"
}
set pad_index 0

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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_iterations $::env(HOLD_REPAIR_ITERATIONS) -verbose
pad_hold

# the moved and new cells get their routes again
global_route -start_incremental
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# the incremental route moves some long nets onto thin layers, so slew and hold are repaired
# once more on the final routes
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_iterations $::env(HOLD_REPAIR_ITERATIONS) -verbose
pad_hold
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
