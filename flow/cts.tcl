source flow/setup.tcl
source flow/report.tcl
load_stage 3_2_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform models clock wires at 51 ohm/um, about M4, while the trunks run on M5 at 19
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# the tree builder would give the macros a tree of their own with a shorter insertion delay,
# so their clock pins are taken off the net here and hung on the register tree below
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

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
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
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

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# the tree builder leaves most gated groups earlier than the free registers, which costs hold
# buffers on every path from a gated register to a free one, so each early group gets delay
# buffers ahead of its clock gate
proc clock_sinks {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend registers [$inst getName]/CLK
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set delay_index 0
foreach root {clk hclk} {
  lassign [clock_sinks [$block findNet $root]] free gates
  for {set pass 0} {$pass < $::env(GATE_BALANCE_PASSES)} {incr pass} {
    set target [mean_arrival $free]
    set inserted 0
    foreach gate $gates {
      set gated [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
      set early [expr {$target - [mean_arrival $gated]}]
      set count [expr {int(round($early / $::env(GATE_DELAY_STEP_PS)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $::env(GATE_DELAY_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
          -location [lmap value [$gate getLocation] {expr {$value / double($dbu)}}] \
          -buffer_name clkbuf_gate_delay_$delay_index -net_name clknet_gate_delay_$delay_index
        incr delay_index
        incr inserted
      }
    }
    estimate_parasitics -placement
    puts "clock: $root pass $pass, target [format %.1f $target] ps, $inserted delay buffers ahead of clock gates"
    if {$inserted == 0} {
      break
    }
  }
}

# each macro is fed by a chain of buffers that starts beside the driver of a tree net and ends beside
# its clock pin, so that the long wire to the pin never loads the register tree; the chain starts
# on the net above the leaf nearest the pin and moves up the tree while the macro is later than the
# registers' mean
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set repeater_distance [expr {round($::env(MACRO_CLOCK_REPEATER_UM) * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_feed {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_macro_* [$driver getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc build_feed {iterm tap name} {
  global macro_buffer repeater_distance
  set block [ord::get_db_block]
  lassign [[driver_of $tap] getLocation] start_x start_y
  lassign [$iterm getAvgXY] found end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_distance)))}]
  set net $tap
  for {set stage 0} {$stage < $count} {incr stage} {
    set fraction [expr {double($stage) / $count}]
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_${name}_$stage"]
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

set feeds {}
set index 0
foreach {iterm root_name} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf ""
  set leaf_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    set candidate [driver_of $net]
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $candidate
      set leaf_distance $distance
    }
  }
  set tap [[$leaf findITerm A] getNet]
  build_feed $iterm $tap $index
  lappend feeds $iterm $index $tap
  incr index
}
global_connect

set target [mean_clock_arrival clk slow]
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach {iterm name tap} $feeds {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    set driver [driver_of $tap]
    set upper [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    if {$arrival > $target && $upper ne "NULL" && [llength [$upper getBTerms]] == 0} {
      remove_feed $iterm
      build_feed $iterm $upper $name
      set tap $upper
      incr moved
    }
    lappend next $iterm $name $tap
  }
  set feeds $next
  if {$moved == 0} {
    break
  }
  global_connect
}
estimate_parasitics -placement
foreach {iterm name tap} $feeds {
  set macro [$iterm getInst]
  puts [format "clock: %s from %s, arrival %.1f ps at slow against a mean of %.1f ps" [$macro getName] \
    [$tap getName] [get_property [get_pins [$macro getName]/clk] arrival_max_rise] $target]
}

report_clock_skew -setup
report_clock_skew -hold
foreach clock {clk hclk} {
  puts [format "clock: %s mean arrival %.1f ps at slow, %.1f ps at fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# slew and capacitance, then setup with SLVT allowed, then hold with it barred again
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $::env(SETUP_VT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
