set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# stages that judge clock slew also load the typical corner, where the slew limit applies
if {![info exists ::typical_corner]} {
  set ::typical_corner 0
}
if {$::typical_corner} {
  define_corners slow fast typical
} else {
  define_corners slow fast
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
if {$::typical_corner} {
  foreach lib $::env(TYPICAL_LIBS) {
    read_liberty -corner typical $lib
  }
}

# parasitics and constraints
proc read_constraints {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops power grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set ::env(FLOW_RUN) 1
  read_sdc $::env(FUNC_SDC)
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
