source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_STAGE)

# no database is saved, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
