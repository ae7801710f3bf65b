set view $::env(VIEW)
set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# setup.tcl is not sourced, because it loads the slow and fast corners and each view loads its own
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)]

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

if {$view eq "abstract"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]

  # physical cells have supply pins only
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_cells [$master getName]
      }
    }
  }

  # netlists
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

  # abstract
  set lef_file $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The writer covers every layer in full, so the obstructions are drawn again. The keep-out corner
  # stays open up to its top blocked layer, since block signals and the mesh cross it above, and the
  # supply pin layer gets none.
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

  # obstruction rectangles in microns
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set keepout_x [expr {$keepout_x / double($dbu)}]
  set keepout_y [expr {$keepout_y / double($dbu)}]
  set whole [list "0 0 $width $height"]
  set around_keepout [list "0 0 $width $keepout_y" "0 $keepout_y $keepout_x $height"]

  # obstruction section of the written abstract
  set lines [split [read_text $lef_file] \n]
  set obs_start [lsearch -exact $lines "  OBS"]
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]
  if {$obs_start < 0 || $obs_end < 0} {
    utl::error FLW 21 "no obstructions in $lef_file"
  }

  # same layers, new rectangles
  set obstructions [list "  OBS"]
  foreach line [lrange $lines $obs_start $obs_end] {
    if {![regexp {LAYER (\S+) ;} $line match layer_name] || $layer_name eq $::env(SUPPLY_PIN_LAYER)} {
      continue
    }
    lappend obstructions "    LAYER $layer_name ;"
    set rectangles $whole
    if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] <= $keepout_top} {
      set rectangles $around_keepout
    }
    foreach rectangle $rectangles {
      lappend obstructions "     RECT  $rectangle ;"
    }
  }
  lappend obstructions "  END"
  write_text $lef_file [join [lreplace $lines $obs_start $obs_end {*}$obstructions] \n]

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
  set kept {}
  foreach line [split [read_text $sdc_file] \n] {
    if {[string match set_timing_derate* $line] && $line in $kept} {
      continue
    }
    lappend kept $line
  }
  write_text $sdc_file "[join $kept \n]\n"

} else {
  # one corner per run, because with several loaded the fast model takes the slow clock-to-output
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Port drivers are left out, because the model would count the driver into every arc, the clock's
  # included, and the chip times its own drivers. STA has no command to remove a driving cell, so
  # set_driving_cell does nothing while the constraints are read.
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
  set text [read_text $model]
  set block [ord::get_db_block]

  # outline area in place of the cell area, which the writer leaves without a semicolon
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
  set area_line [format {\1area : %.3f ;} $outline_area]
  if {![regsub -line {^(\s*)area : [0-9.]+ *;?$} $text $area_line text]} {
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
        set supply_voltage $voltage
      }
      GROUND {
        set pg_type primary_ground
        set supply_voltage 0
      }
      default {
        continue
      }
    }
    append voltage_maps "  voltage_map ($supply, $supply_voltage);\n"

    set input_pin [format {pin\("%s"\) \{[^\}]*\}} $supply]
    set pg_pin "pg_pin ($supply) {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
    if {![regsub $input_pin $text $pg_pin text]} {
      utl::error FLW 23 "no pin $supply in $model"
    }
  }

  # voltage maps after the nominal voltage
  regsub -line {^\s*nom_voltage.*\n} $text "&$voltage_maps" text
  write_text $model $text
}
