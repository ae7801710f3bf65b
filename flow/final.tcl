source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_4_eco
global_connect

# write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(RESULTS_DIR)/6_final.v

# keep-out obstructions out of the DEF, because they stream to no layer of the kit
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

# extraction for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage 6_final
report_clock_skew -setup
report_clock_skew -hold
write_sdc $::env(RESULTS_DIR)/6_final.sdc
