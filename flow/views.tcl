set view $::env(VIEW)
set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)]

if {$view eq "abstract"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # netlists, with and without physical cells
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[llength $signal_pins] == 0} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

  # abstract
  set lef_file $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # redraw the obstructions, because the writer covers every layer in full. The keep-out corner stays
  # open up to its top blocked layer, since block signals and the mesh cross it above, and the supply
  # pin layer gets none
  set keepout_top 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout_top [expr {max($keepout_top, [[$box getTechLayer] getRoutingLevel])}]
    set keepout_x [$box xMin]
    set keepout_y [$box yMin]
  }
  if {$keepout_top == 0} {
    utl::error FLW 20 "no keep-out obstruction in the final database"
  }

  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set keepout_x [expr {$keepout_x / double($dbu)}]
  set keepout_y [expr {$keepout_y / double($dbu)}]
  set whole [list "0 0 $width $height"]
  set around_keepout [list "0 0 $width $keepout_y" "0 $keepout_y $keepout_x $height"]

  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
    utl::error FLW 21 "no obstructions in $lef_file"
  }

  set obstructions "\n  OBS\n"
  foreach {match layer_name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obs_range]] {
    if {$layer_name eq $::env(SUPPLY_PIN_LAYER)} {
      continue
    }
    append obstructions "    LAYER $layer_name ;\n"
    set rectangles $whole
    if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] <= $keepout_top} {
      set rectangles $around_keepout
    }
    foreach rectangle $rectangles {
      append obstructions "     RECT  $rectangle ;\n"
    }
  }
  append obstructions "  END\n"

  set stream [open $lef_file w]
  puts -nonewline $stream [string replace $text {*}$obs_range $obstructions]
  close $stream

} elseif {$view in {func shift}} {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }

  # integration form without the flow's settings, so that each port delay names the register nearest
  # the mean arrival over the three corners
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  set sdc_file $views_dir/${design}_$view.sdc
  write_sdc $sdc_file

  # one copy of each fakeram derate, which the writer repeats for every corner's library
  set stream [open $sdc_file]
  set lines [split [read $stream] \n]
  close $stream
  set written {}
  set stream [open $sdc_file w]
  foreach line $lines {
    if {[string match set_timing_derate* $line] && [dict exists $written $line]} {
      continue
    }
    dict set written $line 1
    puts $stream $line
  }
  close $stream

} else {
  # one corner per run, because with several loaded the fast model takes the slow clock-to-output
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # read the constraints without set_driving_cell, because the model would count the driver into every
  # arc, the clock's included. The chip times its own drivers
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_input_transition 0 [all_inputs]
  read_spef $::env(RESULTS_DIR)/6_final.spef

  set model $views_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view $model

  set stream [open $model]
  set text [read $stream]
  close $stream

  # outline area in place of the cell area, which the writer leaves without a semicolon
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline_area [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double($dbu * $dbu)}]
  if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text [format "\n\\1area : %.3f ;\n" $outline_area] text]} {
    utl::error FLW 22 "no area in $model"
  }

  # supply ports, written as plain inputs, become supply pins at the corner's voltage
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text match voltage
  set voltage_maps {}
  foreach bterm [$block getBTerms] {
    set supply [$bterm getName]
    switch [$bterm getSigType] {
      POWER {
        set pg_type primary_power
        append voltage_maps "  voltage_map ($supply, $voltage);\n"
      }
      GROUND {
        set pg_type primary_ground
        append voltage_maps "  voltage_map ($supply, 0);\n"
      }
      default {
        continue
      }
    }
    set pg_pin "pg_pin ($supply) {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
      utl::error FLW 23 "no pin $supply in $model"
    }
  }
  regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
}
