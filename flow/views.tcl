# one corner a session, since with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# the port drivers of the constraints would be counted into every arc of the view, so the
# inputs are given sharp edges instead and the chip's own drivers are timed at the top
set_input_transition 0 [all_inputs]

write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN).lef
}
