source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)


# spare flops are legalised as ordinary cells from here, because repair may resize them and a wider
# flop held FIRM overlaps the next spare
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr spare_flops
  }
}
puts "route: $spare_flops spare flops placed as ordinary cells"

# lock the clock cells
set clock_cells [clock_drivers]
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
puts "route: [llength $clock_cells] clock cells locked"

# pad each pin still short of hold with delay buffers of its own, where setup allows, because hold
# repair keeps adding buffers elsewhere without closing a few scan inputs between gated fill-bank
# clocks. SRAM inputs get a wider margin, since their hold fell by 16 ps from here to the routed block
proc pad_hold {} {
  global pad_index
  set step $::env(HOLD_PAD_STEP_PS)
  set widest [expr {max($::env(HOLD_MARGIN_PS), $::env(MACRO_HOLD_MARGIN_PS))}]
  set short {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $widest] {
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set padded 0
  set counted 0
  foreach {name slack} $short {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set margin [expr {[[$inst getMaster] isBlock] ? $::env(MACRO_HOLD_MARGIN_PS) : $::env(HOLD_MARGIN_PS)}]
    if {$slack >= $margin} {
      continue
    }
    incr counted
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    # a pad buffer takes about three hold steps of setup at slow
    if {[get_property $pin slack_max] < $::env(SETUP_MARGIN_PS) + 3.0 * $step * $count} {
      puts "route: $name short of hold by [format %.1f $slack] ps, left for lack of setup slack"
      continue
    }
    set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins [get_pins $name] -location $location \
        -buffer_name holdpad_$pad_index -net_name holdpadnet_$pad_index
      incr pad_index
    }
    incr padded
  }
  puts "route: $counted pins short of the hold margin at fast, $padded padded"
}
set pad_index 0

# first route. Every route assigns layers by resistance, because without it long clock trunks and
# macro feeds took high-resistance layers and the registers of clk spread over 108 ps in place of 38
pin_access
global_route -resistance_aware -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# balance the tree again on routed parasitics, because some branches route longer than the wire model
estimate_parasitics -global_routing

# delay buffer names continue well above those of the tree stage
set delay_index 900000
# set up the legalizer on the legal placement, before the first buffer goes in
detailed_placement
for {set round 0} {$round < 2} {incr round} {
  report_clock_spread "route: round $round"
  global_route -resistance_aware -start_incremental
  set delay_index [rebalance_on_routes 0 $delay_index]
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
  legalize_around_clock
  set clock_cells [clock_drivers]
  foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  global_route -resistance_aware -end_incremental
  estimate_parasitics -global_routing
}
report_clock_spread "route: balanced"

# repair on routed parasitics, SLVT for setup only
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $::env(SETUP_VT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_iterations $::env(HOLD_REPAIR_ITERATIONS) -verbose
pad_hold

# route the moved and new cells
global_route -resistance_aware -start_incremental
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
global_route -resistance_aware -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# repair slew and hold once more, because the incremental route moves some long nets onto thin layers
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_iterations $::env(HOLD_REPAIR_ITERATIONS) -verbose
pad_hold
global_route -resistance_aware -start_incremental
detailed_placement
global_route -resistance_aware -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_final.rpt
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
