source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_3_fill

# extracted parasitics, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}
foreach corner {slow fast} {
  puts [format "eco: before, %s setup wns %.1f tns %.1f, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# setup by flavour swaps alone, which keep every footprint and pin, so no wire moves; rebuffering
# a routed net stopped on the global router's partial trees (RSZ-0074)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(SETUP_VT_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -match_cell_footprint -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose
set_dont_use $::env(DONT_USE_CELLS)

# a swap that changed a cell's size would need new wires
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    utl::error FLW 12 "[$inst getName] changed size from [$before getName] to [$after getName]"
  }
  incr swapped
}
puts "eco: $swapped cells swapped to another flavour"

foreach corner {slow fast} {
  puts [format "eco: after, %s setup wns %.1f tns %.1f, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
check_placement -verbose
save_stage 5_4_eco
