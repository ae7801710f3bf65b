proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc clock_drivers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach net [output_nets $inst] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# the tree builder puts each buffer among its registers, and legalizing in the crowded bank channels
# pushed leaf buffers up to 70 um away from them, so the clock cells are seated first on the nearest
# free sites and held there while the other cells make room
proc legalize_around_clock {} {
  set block [ord::get_db_block]
  set reach [expr {round($::env(CLOCK_SEAT_REACH_UM) * [$block getDbUnitsPerMicron])}]

  # rows, fixed cells and blockages
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }

  # nearest row, then the first free site along it
  set cells [clock_drivers]
  set seated {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row $rows {
      lassign $row row_y row_left row_right
      if {$x < $row_left || $x + $width > $row_right} {
        continue
      }
      set distance [expr {abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [concat $distance $row]
      }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      continue
    }
    lassign $best distance row_y row_left row_right orient site
    set seat [expr {$row_left + round(double($x - $row_left) / $site) * $site}]
    set moved 1
    while {$moved && [dict exists $taken $row_y]} {
      set moved 0
      foreach span [dict get $taken $row_y] {
        lassign $span left right
        if {$seat < $right && $seat + $width > $left} {
          set seat [expr {$row_left + int(ceil(double($right - $row_left) / $site)) * $site}]
          set moved 1
        }
      }
    }
    if {$seat + $width > $row_right || $seat - $x > $reach} {
      continue
    }
    set clear 1
    foreach box $blocked {
      if {$seat < [$box xMax] && $seat + $width > [$box xMin] && $row_y < [$box yMax] && $row_y + $height > [$box yMin]} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $seat $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken $row_y [list $seat [expr {$seat + $width}]]
    lappend seated $inst
  }
  puts "clock: [llength $seated] of [llength $cells] clock cells seated before legalizing"

  detailed_placement
  foreach inst $seated {
    $inst setPlacementStatus PLACED
  }
}

proc buffer_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

# the tree builder moves leaf buffers off the macros, up to 70 um from their registers and often into
# another bank channel, so each leaf buffer goes back to the middle of its registers before legalizing.
# Its dummy loads (buffers and inverters with a floating output) go with it
proc center_leaf_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![buffer_driven $net]} {
      continue
    }
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      } elseif {[llength [output_nets $inst]] == 0} {
        lappend dummies $inst
      } else {
        set leaf 0
      }
    }
    if {!$leaf || [llength $xs] == 0} {
      continue
    }

    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] from_x from_y
    if {abs($x - $from_x) + abs($y - $from_y) < $reach} {
      continue
    }
    $buffer setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
    incr moved
  }
  puts "clock: $moved leaf buffers moved to the middle of their registers"
}

# a leaf of the register tree is a net that a tree buffer drives and a flop reads
proc leaf_nets {clock_net} {
  set leaves {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master]} {
        lappend pending {*}[output_nets $inst]
      } elseif {[string match SDF* $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend loads register $iterm
    } elseif {([string match BUF* $master] || [string match ICG* $master]) && [[branch_output $inst] getNet] ne "NULL"} {
      lappend loads branch $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# latest register arrival below each load pin of the tree (latest), every register arrival
# (arrivals) and the latest of all (worst)
proc latest_below {net} {
  set latest [dict create]
  set arrivals {}
  set worst ""
  foreach {kind iterm} [tree_loads $net] {
    if {$kind eq "register"} {
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      lappend arrivals $arrival
    } else {
      set below [latest_below [[branch_output [$iterm getInst]] getNet]]
      dict for {pin value} [dict get $below latest] {
        dict set latest $pin $value
      }
      lappend arrivals {*}[dict get $below arrivals]
      set arrival [dict get $below worst]
    }
    if {$arrival eq ""} {
      continue
    }
    dict set latest [pin_name $iterm] $arrival
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return [dict create latest $latest arrivals $arrivals worst $worst]
}

# buffers are numbered on from index, and the next free index is returned
proc add_delay {iterm count index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins [pin_name $iterm]] \
      -location $location -buffer_name clkbuf_delay_$index -net_name clknet_delay_$index
    incr index
  }
  return $index
}

# the tree builder balances gated branches against free ones coarsely, and its leaves spread over
# 60 ps at slow, so delay buffers are added top-down toward a common target. A branch whose registers
# are all early by whole steps takes them ahead of its own buffer or gate, and the rest is rounded at
# the leaf. A register on a leaf net gets a delay of its own only after the first pass, because a leaf
# can spread over 12 ps along its wire. A buffer ahead of one register adds nearer 30 ps than a step,
# so it is used only from three quarters of a step
proc place_delay {net target added latest pass index} {
  set step $::env(CLOCK_DELAY_STEP_PS)
  set loads [tree_loads $net]
  set branched [expr {[lsearch -exact $loads branch] >= 0}]
  foreach {kind iterm} $loads {
    if {![dict exists $latest [pin_name $iterm]] || ($kind eq "register" && !$branched && $pass == 0)} {
      continue
    }
    set early [expr {$target - [dict get $latest [pin_name $iterm]] - $added}]
    if {$kind eq "register"} {
      set count [expr {max(0, int(floor($early / $step + 0.25)))}]
      set index [add_delay $iterm $count $index]
      continue
    }

    set output [[branch_output [$iterm getInst]] getNet]
    if {[lsearch -exact [tree_loads $output] branch] < 0} {
      set count [expr {max(0, int(round($early / $step)))}]
    } else {
      set count [expr {max(0, int(floor($early / $step)))}]
    }
    set index [add_delay $iterm $count $index]
    set index [place_delay $output $target [expr {$added + $count * $step}] $latest $pass $index]
  }
  return $index
}

# returns the earliest register arrival after the last pass and the next buffer index
proc balance {root target first last index} {
  set net [[ord::get_db_block] findNet $root]
  for {set pass $first} {$pass < $last} {incr pass} {
    set start $index
    set index [place_delay $net $target 0.0 [dict get [latest_below $net] latest] $pass $index]
    estimate_parasitics -placement
    set arrivals [dict get [latest_below $net] arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    puts [format "clock: %s pass %d, target %.1f ps, %d delay buffers, registers %.1f to %.1f ps at slow" \
      $root $pass $target [expr {$index - $start}] $low [tcl::mathfunc::max {*}$arrivals]]
    if {$index == $start} {
      break
    }
  }
  return [list $low $index]
}

proc build_feed {iterm tap name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set repeater_distance [expr {round($::env(MACRO_CLOCK_REPEATER_UM) * [$block getDbUnitsPerMicron])}]
  lassign [[driver_of $tap] getLocation] start_x start_y
  lassign [$iterm getAvgXY] found end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_distance)))}]
  set net $tap
  for {set stage 0} {$stage < $count} {incr stage} {
    set fraction [expr {double($stage) / $count}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_${name}_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_macro_${name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

# an early feed gets whole steps of delay ahead of its first stage, and the size of that stage,
# which spans about a step between BUFx2 and BUFx12, takes up the rest. Returns the next buffer index
proc tune_feeds {feeds target index} {
  set block [ord::get_db_block]
  set step $::env(CLOCK_DELAY_STEP_PS)
  set padded 0
  foreach {iterm name tap} $feeds {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    set count [expr {int(ceil(($target - $arrival) / $step))}]
    set index [add_delay [[$block findInst clkbuf_macro_${name}_0] findITerm A] $count $index]
    incr padded [expr {max(0, $count)}]
  }
  estimate_parasitics -placement

  # every first stage takes each size in turn, because a swapped cell has no parasitics until the
  # next estimate
  set best [dict create]
  foreach cell [concat $::env(CTS_BUFFERS) $::env(CLOCK_DELAY_BUFFER)] {
    foreach {iterm name tap} $feeds {
      [$block findInst clkbuf_macro_${name}_0] swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    foreach {iterm name tap} $feeds {
      set error [expr {abs([get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] - $target)}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $cell $error]
      }
    }
  }
  foreach {iterm name tap} $feeds {
    [$block findInst clkbuf_macro_${name}_0] swapMaster [[ord::get_db] findMaster [lindex [dict get $best $name] 0]]
  }
  estimate_parasitics -placement

  foreach {iterm name tap} $feeds {
    puts [format "clock: %s from %s, %s first, arrival %.1f ps at slow against a target of %.1f ps" \
      [[$iterm getInst] getName] [$tap getName] [lindex [dict get $best $name] 0] \
      [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] $target]
  }
  puts "clock: $padded delay buffers ahead of macro feeds"
  return $index
}

proc report_clock_spread {label} {
  # the timing graph is built by a full report before pins are queried
  report_worst_slack -max
  foreach clock {clk hclk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set line [format "%s, %s registers %.1f to %.1f ps at slow" $label $clock \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    if {[llength $macros] > 0} {
      append line [format ", SRAMs %.1f to %.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
  }
}

# one top-down pass of delay buffers toward the latest register less the goal, as in the tree stage.
# The macro feeds are measured before it, and padded toward the registers' new low only when asked,
# because delay added above a feed's tap moves the feed too. Returns the next buffer index
proc rebalance_on_routes {pad_feeds index} {
  set block [ord::get_db_block]
  set step $::env(CLOCK_DELAY_STEP_PS)
  set feed_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend feed_arrivals $inst [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }

  foreach root {clk hclk} {
    set net [$block findNet $root]
    set below [latest_below $net]
    set target [expr {[dict get $below worst] - $::env(CLOCK_SKEW_GOAL_PS) + 0.5 * $step}]
    set start $index
    set index [place_delay $net $target 0.0 [dict get $below latest] 1 $index]
    puts [format "clock: %s on routes, target %.1f ps, %d delay buffers" $root $target [expr {$index - $start}]]
    if {$root eq "clk"} {
      set macro_target [expr {$target - 0.5 * $step - $::env(MACRO_CLOCK_LEAD_PS)}]
    }
  }
  if {!$pad_feeds} {
    return $index
  }

  set padded 0
  foreach {inst arrival} $feed_arrivals {
    set first [driver_of [[$inst findITerm clk] getNet]]
    while {[string match clkbuf_macro_* [[driver_of [[$first findITerm A] getNet]] getName]]} {
      set first [driver_of [[$first findITerm A] getNet]]
    }
    set count [expr {int(floor(($macro_target - $arrival) / $step + 0.5))}]
    if {$count > 0} {
      set index [add_delay [$first findITerm A] $count $index]
      incr padded $count
    }
  }
  puts "clock: $padded delay buffers ahead of macro feeds on routes"
  return $index
}
