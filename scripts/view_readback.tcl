source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEW_CHECK_DIR)
lassign [split $::env(VIEW_STEP) _] step corner
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)]
set check_name view_check
set failures 0
source scripts/result.tcl

# model and flat figures of one port may differ by this much
set tolerance 5.0
set output_load 10.0

# port declarations of the netlist view, and each bit with its direction
proc netlist_ports {file} {
  set declarations {}
  set bits [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line match direction msb lsb name]} {
      continue
    }
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  close $stream
  return [list $declarations $bits]
}

# the last scan chain is on hclk
proc port_clock {port} {
  set scan_last [expr {[llength [dict keys $::ports {scan_in\[*\]}]] - 1}]
  if {[string match h* $port] || $port in [list "scan_in\[$scan_last\]" "scan_out\[$scan_last\]"]} {
    return hclk
  }
  return clk
}

proc func_periods {} {
  set stream [open constraints/func.sdc]
  set text [read $stream]
  close $stream
  set periods [dict create]
  foreach clock {clk hclk} {
    if {[regexp "set ${clock}_period (\[0-9.\]+)" $text match period]} {
      dict set periods $clock $period
    }
  }
  return $periods
}

# bare clocks, no derate, uncertainty or driver, and every data port at zero delay on its own clock, so
# that a setup or hold figure is the requirement at the pin and an output figure the clock to output
proc arc_constraints {inputs outputs} {
  dict for {clock period} [func_periods] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load $::output_load [all_outputs]
  foreach port $inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
  }
}

proc port_figures {inputs outputs} {
  set figures [dict create]
  foreach port $inputs {
    set period [get_property [get_clocks [port_clock $port]] period]
    foreach {delay kind} {max setup min hold} {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -sort_by_slack] 0]
      if {[llength $path] == 0} {
        continue
      }
      set slack [get_property $path slack]
      dict set figures $port $kind [expr {$delay eq "max" ? $period - $slack : -$slack}]
    }
  }
  foreach port $outputs {
    foreach {delay kind} {max late min early} {
      set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack] 0]
      if {[llength $path] == 0} {
        continue
      }
      dict set figures $port $kind [sta::time_sta_ui [$path data_arrival_time]]
    }
  }
  return $figures
}

lassign [netlist_ports $views_dir/$design.v] declarations ports
set inputs {}
set outputs {}
dict for {port direction} $ports {
  # rst_n carries the bound of its synchronizer, not a register check
  if {$direction eq "input" && $port ni {clk hclk scan_en test_mode rst_n}} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

if {$step eq "abstract"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    result 0 "abstract: no macro $design in $design.lef"
    exit 1
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "NOTE view_check abstract: class %s, %.3f by %.3f um" [$master getType] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

  # signal pins against the netlist ports, each on an edge and its layer
  set edge_layers [dict create west $::env(PIN_LAYER_H) east $::env(PIN_LAYER_H) \
    south $::env(PIN_LAYER_V) north $::env(PIN_LAYER_V)]
  set edges [dict create]
  set signal_pins [dict create]
  set supply_pins [dict create]
  set misplaced {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_pins $name $mterm
      continue
    }
    dict set signal_pins $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          set edge west
          set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box xMax] == $width} {
          set edge east
          set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box yMin] == 0} {
          set edge south
          set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box yMax] == $height} {
          set edge north
          set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
          lappend misplaced "$name inside the outline"
          continue
        }
        if {$layer ne [dict get $edge_layers $edge]} {
          lappend misplaced "$name on $layer at the $edge edge"
        }
        dict lappend edges $edge $position
      }
    }
  }
  set missing [lmap port [dict keys $ports] {
    if {[dict exists $signal_pins $port]} continue
    set port
  }]
  set extra [lmap pin [dict keys $signal_pins] {
    if {[dict exists $ports $pin]} continue
    set pin
  }]
  set turned [lmap port [dict keys $ports] {
    if {![dict exists $signal_pins $port] || [dict get $signal_pins $port] eq [dict get $ports $port]} continue
    set port
  }]
  set text "abstract: [dict size $signal_pins] signal pins for the [dict size $ports] ports of $design.v"
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    append text ", missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  }
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] $text
  set text "abstract: pin directions as in the netlist"
  if {[llength $turned] > 0} {
    append text ", except {[lrange $turned 0 9]}"
  }
  result [expr {[llength $turned] == 0}] $text
  set text "abstract: signal pins on the outline edges, $::env(PIN_LAYER_H) west and east,\
    $::env(PIN_LAYER_V) south and north"
  if {[llength $misplaced] > 0} {
    append text ", except {[lrange $misplaced 0 9]}"
  }
  result [expr {[llength $misplaced] == 0}] $text
  dict for {edge positions} $edges {
    puts [format "NOTE view_check abstract: %s edge %d pins on %s from %.3f to %.3f um" $edge [llength $positions] \
      [dict get $edge_layers $edge] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }

  # supply pins: full-height straps on the supply layer and nothing else
  foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $supply] || [[dict get $supply_pins $supply] getSigType] ne $type} {
      result 0 "abstract: no $type pin $supply"
      continue
    }
    set straps {}
    set stray {}
    foreach mpin [[dict get $supply_pins $supply] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $::env(SUPPLY_PIN_LAYER)} {
          lappend stray $layer
        } elseif {[$box yMin] == 0 && [$box yMax] == $height} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    set straps [lsort -real -unique $straps]
    set text "abstract: $supply has [llength $straps] full-height straps on $::env(SUPPLY_PIN_LAYER)"
    if {[llength $stray] > 0} {
      append text ", and shapes on [join [lsort -unique $stray] {, }]"
    }
    result [expr {[llength $straps] > 0 && [llength $stray] == 0}] $text
    if {[llength $straps] > 0} {
      puts [format "NOTE view_check abstract: %s strap centres from x = %.3f to %.3f um" $supply \
        [lindex $straps 0] [lindex $straps end]]
    }
  }

  # obstructions on every routing layer below the supply layer, none on it
  set covered [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $covered $name]} {
      dict set covered $name 0.0
    }
    dict set covered $name [expr {[dict get $covered $name] + double([$box getDX]) * [$box getDY]}]
  }
  set supply_level [[$tech findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
  set unobstructed {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level == 0 || $level >= $supply_level} {
      continue
    }
    if {![dict exists $covered [$layer getName]]} {
      lappend unobstructed [$layer getName]
      continue
    }
    set open [expr {(double($width) * $height - [dict get $covered [$layer getName]]) / $dbu / $dbu}]
    if {$open > 0.001} {
      puts [format "NOTE view_check abstract: %s open over %.1f um2" [$layer getName] $open]
    }
  }
  set text "abstract: obstructions on [join [dict keys $covered] {, }]"
  if {[llength $unobstructed] > 0} {
    append text ", none on [join $unobstructed {, }]"
  }
  result [expr {[dict size $covered] > 0 && [llength $unobstructed] == 0}] $text
  result [expr {![dict exists $covered $::env(SUPPLY_PIN_LAYER)]}] \
    "abstract: no obstruction on $::env(SUPPLY_PIN_LAYER)"

} elseif {$step eq "flat"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(VIEW_DB)
  set spef [file rootname $::env(VIEW_DB)].spef
  result [expr {![catch {exec cmp -s $spef $views_dir/${design}_$corner.spef}]}] \
    "flat $corner: ${design}_$corner.spef is the extraction of [file tail $::env(VIEW_DB)]"
  read_spef $spef

  # figures for the models to match
  arc_constraints $inputs $outputs
  set figures [port_figures $inputs $outputs]
  set stream [open $work_dir/flat_$corner.figures w]
  puts $stream $figures
  close $stream
  result [expr {[dict size $figures] > 0}] "flat $corner: figures of [dict size $figures] ports of [llength $inputs]\
    inputs and [llength $outputs] outputs"

  source /opt/signoff/sdc.tcl
  puts [format "NOTE view_check flat %s: mean register clock arrival clk %.1f ps, hclk %.1f ps" $corner \
    [mean_clock_arrival clk] [mean_clock_arrival hclk]]

} elseif {$step eq "context"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(VIEW_DB)
  read_spef $views_dir/${design}_$corner.spef
  read_sdc $views_dir/${design}_func.sdc

  set faults {}
  dict for {clock period} [func_periods] {
    set defined [get_property [get_clocks $clock] period]
    if {abs($defined - $period) > 0.001} {
      lappend faults "$clock $defined ps"
    }
  }
  set text "context $corner: ${design}_func.sdc gives clk and hclk the periods of constraints/func.sdc"
  if {[llength $faults] > 0} {
    append text ", except {$faults}"
  }
  result [expr {[llength $faults] == 0}] $text
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "NOTE view_check context %s: worst %s slack %+.1f ps at %s" $corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }

} elseif {$step eq "model"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_lef $views_dir/$design.lef
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  set model $views_dir/${design}_$corner.lib
  read_liberty $model
  set model_cell ${design}_$corner/$design

  # model pins against the netlist ports
  set faults {}
  dict for {port direction} $ports {
    set pin [get_lib_pins -quiet $model_cell/$port]
    if {[llength $pin] != 1} {
      lappend faults "$port missing"
    } elseif {[get_property $pin direction] ne $direction} {
      lappend faults "$port [get_property $pin direction]"
    }
  }
  set text "model $corner: every port of $design.v is a pin of ${design}_$corner.lib"
  if {[llength $faults] > 0} {
    append text ", except {[lrange $faults 0 9]}"
  }
  result [expr {[llength $faults] == 0}] $text

  # parent with every port of the block tied to a port of its own
  set parent $work_dir/parent.v
  set names [lmap declaration $declarations {lindex $declaration 3}]
  set stream [open $parent w]
  puts $stream "module ${design}_parent ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $stream "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  puts $stream "  $design u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $parent
  link_design ${design}_parent

  # model figures against the flat ones
  arc_constraints $inputs $outputs
  set figures [port_figures $inputs $outputs]
  set stream [open $work_dir/flat_$corner.figures]
  set flat [read $stream]
  close $stream
  foreach kind {setup hold late early} {
    set compared 0
    set largest -1.0
    set worst ""
    foreach port [concat $inputs $outputs] {
      set in_model [dict exists $figures $port $kind]
      set in_flat [dict exists $flat $port $kind]
      if {!$in_model && !$in_flat} {
        continue
      }
      if {$in_model != $in_flat} {
        result 0 "model $corner: $kind of $port only in the [expr {$in_model ? "model" : "flat timing"}]"
        continue
      }
      incr compared
      set model_figure [dict get $figures $port $kind]
      set flat_figure [dict get $flat $port $kind]
      set difference [expr {$kind eq "early" ? $model_figure - $flat_figure : abs($model_figure - $flat_figure)}]
      if {$kind ne "early" && $difference > $tolerance} {
        result 0 [format "model %s: %s of %s, model %.1f ps, flat %.1f ps" $corner $kind $port \
          $model_figure $flat_figure]
      }
      if {$difference > $largest} {
        set largest $difference
        set worst [format "%s, model %.1f ps, flat %.1f ps" $port $model_figure $flat_figure]
      }
    }
    # the writer keeps the late clock to output alone, so the model's early figure is its late table
    if {$kind eq "early"} {
      puts [format "NOTE view_check model %s: early clock to output over %d outputs, model later by up to %.1f ps\
        at %s" $corner $compared $largest $worst]
      continue
    }
    result [expr {$compared > 0 && $largest <= $tolerance}] [format "model %s: %s over %d ports within %.1f ps\
      of flat timing, largest difference %.1f ps at %s" $corner $kind $compared $tolerance $largest $worst]
  }

  # parent constraints from the constraint view, with the chip clock taken as balanced to the middle of
  # the model's clock tree paths: the port delays count from virtual clocks at that latency in place of
  # the block's reference registers, and the clock ports lose their driving cell
  set stream [open $model]
  set text [read $stream]
  close $stream
  set header ""
  foreach clock {clk hclk} {
    set pin [string range $text [string first "pin(\"$clock\")" $text] end]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $pin match low
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $pin match high
    set balance [expr {($low + $high) / 2.0}]
    puts [format "NOTE view_check model %s: %s clock tree path %.1f to %.1f ps, chip clock at %.1f ps" \
      $corner $clock $low $high $balance]
    append header "create_clock -name ${clock}_chip -period [dict get [func_periods] $clock]\n"
    append header "set_clock_latency [format %.3f $balance] \[get_clocks ${clock}_chip\]\n"
  }

  set stream [open $views_dir/${design}_func.sdc]
  set text [read $stream]
  close $stream
  regsub {\ncurrent_design [^\n]*} $text {} text
  regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
  regsub -all {\-clock \[get_clocks \{(h?clk)\}\]} $text {-clock [get_clocks {\1_chip}]} text
  regsub -all -line {^set_driving_cell .* \[get_ports \{h?clk\}\]$} $text {} text
  foreach line [regexp -all -inline -line {^set_clock_uncertainty .* h?clk$} $text] {
    append text "${line}_chip\n"
  }
  append text "set_clock_groups -asynchronous -group {clk clk_chip} -group {hclk hclk_chip}\n"
  set parent_sdc $work_dir/parent_$corner.sdc
  set stream [open $parent_sdc w]
  puts -nonewline $stream "$header$text"
  close $stream

  foreach port $inputs {
    unset_input_delay -clock [port_clock $port] [get_ports $port]
  }
  foreach port $outputs {
    unset_output_delay -clock [port_clock $port] [get_ports $port]
  }
  read_sdc $parent_sdc

  # interface timing, judged for setup at SS and hold at FF
  set judged [dict get {ss max tt {} ff min} $corner]
  foreach clock {clk hclk} {
    foreach {direction members option} [list inputs $inputs -from outputs $outputs -to] {
      set group [lmap port $members {
        if {[port_clock $port] ne $clock} continue
        set port
      }]
      foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths $option [get_ports $group] -path_delay $delay -sort_by_slack] 0]
        set slack [get_property $path slack]
        set port [get_full_name [get_property $path [expr {$option eq "-from" ? "startpoint" : "endpoint"}]]]
        set text [format "model %s: parent %s %s worst %s slack %+.1f ps at %s" $corner $clock $direction \
          $check $slack $port]
        if {$delay eq $judged} {
          result [expr {$slack >= 0}] $text
        } else {
          puts "NOTE view_check $text"
        }
      }
    }
  }
}

if {$failures > 0} {
  exit 1
}
