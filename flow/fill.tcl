source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# every free site gets a filler, which keeps the wells and implants continuous for the deck
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage 5_3_fill
