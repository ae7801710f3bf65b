source flow/setup.tcl
# the router alone runs on more threads
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
load_stage 5_1_grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(LOGS_DIR)/5_2_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# expected to find nothing, because the kit has no antenna rules
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

save_stage 5_2_route
