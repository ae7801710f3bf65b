proc report_stage {stage} {
  check_setup -verbose
  set file $::env(REPORTS_DIR)/$stage.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  report_unit_paths $stage
  report_unit_boxes $stage
  set furthest [tcl::mathfunc::max 0 {*}[lmap {bterm driver distance} [output_drivers] {set distance}]]
  puts [format "timing: %s output drivers within %.2f um of their pins" $stage $furthest]

  foreach corner {slow fast} {
    puts [format "timing: %s %s setup wns %.1f tns %.1f, hold wns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

# worst setup path per pair of units
proc unit_of {pin} {
  set path [split [get_full_name $pin] /]
  if {[llength $path] == 1} {
    return port
  }
  set unit [join [lrange $path 0 end-2] /]
  return [expr {$unit eq "" ? "top" : $unit}]
}

proc report_unit_paths {stage} {
  set worst [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::env(UNIT_SLACK_PS)] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [list [unit_of $start] [unit_of $end]]
    dict incr failing $key
    if {![dict exists $worst $key]} {
      dict set worst $key [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    }
  }
  set file [open $::env(REPORTS_DIR)/${stage}_units.rpt w]
  puts $file [format "%-36s %-36s %8s %6s  %s" "from unit" "to unit" "slack" "ends" "worst path"]
  foreach {key value} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $value slack start end
    puts $file [format "%-36s %-36s %8.1f %6d  %s -> %s" [lindex $key 0] [lindex $key 1] $slack \
      [dict get $failing $key] $start $end]
  }
  close $file
}

# unit boxes over the middle 90% of cells
proc report_unit_boxes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [dict create]
  set ys [dict create]
  foreach inst [$block getInsts] {
    set path [split [$inst getName] /]
    if {[llength $path] < 3 || [[$inst getMaster] isBlock]} {
      continue
    }
    set unit [join [lrange $path 0 1] /]
    lassign [$inst getLocation] x y
    dict lappend xs $unit [expr {$x / double($dbu)}]
    dict lappend ys $unit [expr {$y / double($dbu)}]
  }
  set file [open $::env(REPORTS_DIR)/${stage}_unit_boxes.rpt w]
  puts $file [format "%-24s %7s %9s %9s %9s %9s" unit cells x_low y_low x_high y_high]
  foreach unit [lsort [dict keys $xs]] {
    set x [lsort -real [dict get $xs $unit]]
    set y [lsort -real [dict get $ys $unit]]
    set count [llength $x]
    set low [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    puts $file [format "%-24s %7d %9.1f %9.1f %9.1f %9.1f" $unit $count \
      [lindex $x $low] [lindex $y $low] [lindex $x $high] [lindex $y $high]]
  }
  close $file
}

# each output port with its driving cell and the gap between them in um
proc output_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      utl::error FLW 6 "output [$bterm getName] has no driving cell"
    }
    lassign [$bterm getFirstPinLocation] found x y
    set box [$driver getBBox]
    set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    lappend drivers $bterm $driver [expr {$gap / double($dbu)}]
  }
  return $drivers
}
