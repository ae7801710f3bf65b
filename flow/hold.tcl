set ::typical_corner 1
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
report_stage 5_2_hold_before
puts [format "hold: before, typical setup wns %.1f, hold wns %.1f ps" [worst_slack -max -corner typical] \
  [worst_slack -min -corner typical]]

proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return other
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return sram
  }
  switch [[$iterm getMTerm] getName] {
    SI {return scan}
    D {return functional}
  }
  return other
}

proc path_slack {name min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -to [endpoint $name]]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc short_endpoints {margin} {
  set short [dict create]
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      dict set short [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  return $short
}

proc electrical_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc worst_hold {} {
  return [format "hold %.1f ps at slow, %.1f at typical, %.1f at fast, setup %.1f ps at slow" \
    [worst_slack -min -corner slow] [worst_slack -min -corner typical] [worst_slack -min -corner fast] \
    [worst_slack -max -corner slow]]
}
set electrical_before [electrical_count]

# placement status of every cell, kept to restore after legalising
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set spares [llength [lsearch -all -glob [dict keys $status] spare_*]]
puts "hold: [dict size $status] cells, $spares spare cells"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -resistance_aware -start_incremental

# loads of nets near the slew limit split into groups, each behind a buffer at its centre
# The global-route estimate can read a long high-fanout net far below its extracted slew (220 against
# 362 ps on a register-file select), so repair at global routing leaves such nets near the limit.
# The limit is lowered for the search alone and set back to the library's afterwards.
proc load_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap item $pins {lindex $item 1}]
  set ys [lmap item $pins {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index [lsort -index 0 $pins]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}

set_max_transition $::env(HOLD_SLEW_TARGET_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
set split_nets {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "CLOCK" && ![$dbnet isDoNotTouch]} {
      lappend split_nets [get_full_name $net]
    }
  }
}
set split_nets [lsort -unique $split_nets]
set split_index 0
foreach name $split_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [get_full_name $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set groups [load_groups $loads $::env(HOLD_SLEW_GROUP)]
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set centre [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
      [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
    insert_buffer -buffer_cell $::env(HOLD_SLEW_BUFFER) -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
      -location $centre -buffer_name slewsplit_$split_index -net_name slewsplitnet_$split_index
    incr split_index
  }
  puts "hold: slew split $name, [llength $loads] loads in [llength $groups] groups"
}
puts [format "hold: %d nets over %s ps split behind %d buffers of %s, setup %.1f ps at slow" [llength $split_nets] \
  $::env(HOLD_SLEW_TARGET_PS) $split_index $::env(HOLD_SLEW_BUFFER) [worst_slack -max -corner slow]]

# delay buffers at the short pins
# a new net between buffer and pin has no extracted parasitics, which is close to right while the buffer
# sits at the pin; the nets that lose a load keep their extracted network without that pin
set margin $::env(HOLD_ECO_MARGIN_PS)
set step $::env(HOLD_PAD_STEP_PS)
# a pad buffer takes about three hold steps of setup at slow
set setup_cost [expr {3.0 * $step}]
set setup_floor [expr {$::env(SETUP_MARGIN_PS) + $::env(HOLD_ECO_SETUP_GUARD_PS)}]
set endpoints [dict create]
set buffer_index 0
for {set round 0} {$round < $::env(HOLD_ECO_ROUNDS)} {incr round} {
  set short [short_endpoints $margin]
  set padded 0
  set inserted 0
  set left 0
  dict for {name slacks} $short {
    set pin [endpoint $name]
    if {![dict exists $endpoints $name]} {
      set before [dict create]
      foreach corner {slow typical fast} {
        dict set before $corner [expr {[dict exists $slacks $corner] ? [dict get $slacks $corner] \
          : [path_slack $name min $corner]}]
      }
      dict set endpoints $name [dict create class [endpoint_class $pin] hold $before \
        setup [path_slack $name max slow] buffers 0 left ""]
    }
    if {[dict get $endpoints $name left] ne ""} {
      incr left
      continue
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set count [expr {int(ceil(($margin - $worst) / $step))}]
    set setup [path_slack $name max slow]
    if {$setup ne ""} {
      set count [expr {min($count, int(floor(($setup - $setup_floor) / $setup_cost)))}]
    }
    if {[get_property $pin is_port]} {
      dict set endpoints $name left port
      incr left
      continue
    }
    if {$count < 1} {
      dict set endpoints $name left setup
      incr left
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins $pin -location $location \
        -buffer_name holdeco_$buffer_index -net_name holdeconet_$buffer_index
      incr buffer_index
    }
    dict set endpoints $name buffers [expr {[dict get $endpoints $name buffers] + $count}]
    incr padded
    incr inserted $count
  }
  puts "hold: round $round, [dict size $short] endpoints below $margin ps, $padded padded with $inserted buffers,\
    $left left, [worst_hold]"
  if {$padded == 0} {
    break
  }
}

# endpoints still short after the last round
dict for {name slacks} [short_endpoints $margin] {
  if {[dict exists $endpoints $name] && [dict get $endpoints $name left] eq ""} {
    dict set endpoints $name left rounds
  }
}

# per endpoint and per class
set buffer_area [expr {[[[ord::get_db] findMaster $::env(HOLD_PAD_BUFFER)] getWidth] \
  * [[[ord::get_db] findMaster $::env(HOLD_PAD_BUFFER)] getHeight] / double($dbu * $dbu)}]
set file [open $::env(REPORTS_DIR)/5_2_hold_paths.tsv w]
puts $file [join {pin class hold_slow_before hold_typical_before hold_fast_before setup_slow_before setup_slow_after \
  buffers left} \t]
set totals [dict create]
dict for {name info} $endpoints {
  set class [dict get $info class]
  set buffers [dict get $info buffers]
  set setup_after [path_slack $name max slow]
  set row [list $name $class]
  foreach corner {slow typical fast} {
    lappend row [format %.1f [dict get $info hold $corner]]
  }
  foreach value [list [dict get $info setup] $setup_after] {
    lappend row [expr {$value eq "" ? "none" : [format %.1f $value]}]
  }
  set left [dict get $info left]
  lappend row $buffers [expr {$left eq "" ? "no" : $left}]
  puts $file [join $row \t]
  dict incr totals $class,count
  dict incr totals $class,buffers $buffers
  if {$left ne ""} {
    dict incr totals $class,left
  }
}
close $file
foreach class {scan functional sram other} {
  set count [expr {[dict exists $totals $class,count] ? [dict get $totals $class,count] : 0}]
  set buffers [expr {[dict exists $totals $class,buffers] ? [dict get $totals $class,buffers] : 0}]
  set left [expr {[dict exists $totals $class,left] ? [dict get $totals $class,left] : 0}]
  puts [format "hold: %-10s %4d endpoints, %4d buffers, %7.2f um2, %d left" $class $count $buffers \
    [expr {$buffers * $buffer_area}] $left]
}
puts [format "hold: %d buffers of %s, %.2f um2, electrical misses %d before and %d after" $buffer_index \
  $::env(HOLD_PAD_BUFFER) [expr {$buffer_index * $buffer_area}] $electrical_before [electrical_count]]

# legalise the new buffers alone
# insert_buffer may add a suffix to the names given, so the new cells are the ones without a recorded status
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend added $inst [$inst getLocation]
  }
}
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
set furthest 0.0
foreach {inst point} $added {
  lassign [$inst getLocation] x y
  lassign $point start_x start_y
  set furthest [expr {max($furthest, (abs($x - $start_x) + abs($y - $start_y)) / double($dbu))}]
}
puts [format "hold: %d buffers legalised, moved at most %.2f um" [expr {[llength $added] / 2}] $furthest]

# every signal wire goes, because the router takes each net again from its guides in any case, and on
# a trial that started from the old wires it left over a thousand spacing faults on M1 and M2 that its
# next pass did not clear
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "hold: $destroyed wires removed, guides kept but for the nets of the new buffers"
global_route -resistance_aware -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_hold_congestion.rpt

# detailed route as in the routing stage
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_drc.rpt \
  -output_maze $::env(LOGS_DIR)/5_2_hold_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1
set_thread_count $::env(THREADS)
check_antennas -report_file $::env(REPORTS_DIR)/5_2_hold_antennas.rpt

check_placement -verbose
global_connect
save_stage 5_2_hold
