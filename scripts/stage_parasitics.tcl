# One stage's database at SS and FF with its parasitics: the global-route estimate for 5_1_grt,
# otherwise the SPEF named by SPEF. Sourced by scripts/hold_paths.tcl and scripts/net_caps.tcl.
source flow/setup.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner fast $::env(RESULTS_DIR)/$::env(SPEF).spef
  read_spef -corner slow $::env(RESULTS_DIR)/$::env(SPEF).spef
}
