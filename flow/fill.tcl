source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_hold

# fillers on every free site
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage 5_3_fill
