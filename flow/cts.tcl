source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
load_stage 3_2_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# clock wire model on M5, where the trunks run at 19 ohm/um, because the platform's is about M4 at 51
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# take the macro clock pins off the net, because the tree builder would give them a tree of their own
# with a shorter insertion delay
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
center_leaf_buffers

# the tree builder clusters registers by load, so a leaf can reach registers 40 to 70 um away, whose
# wire then breaks the clock slew limit and detours at global routing. Such a register moves to the
# leaf nearest to it below the same gate
if {$::env(CLOCK_SINK_REACH_UM) > 0} {
  set leaves_by_gate [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![buffer_driven $net]} {
      continue
    }
    set gate $net
    while {[buffer_driven $gate]} {
      set gate [[[[$gate getFirstOutput] getInst] findITerm A] getNet]
    }
    dict lappend leaves_by_gate [$gate getName] $net
  }

  set reach [expr {$::env(CLOCK_SINK_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set moved 0
  dict for {gate leaves} $leaves_by_gate {
    if {[llength $leaves] < 2} {
      continue
    }
    set far {}
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
      }
    }
    foreach {iterm distance} $far {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set candidate [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$candidate < $distance} {
          set nearest $net
          set distance $candidate
        }
      }
      if {$nearest ne ""} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
  puts "clock: $moved registers moved to a nearer leaf below the same gate"
}

center_leaf_buffers
legalize_around_clock

# scan chains leaf by leaf, before hold repair
source flow/scan_domain.tcl
source flow/scan_order.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# aim half a step above the latest register less the goal, so that rounding to whole steps keeps every
# register within the goal
set step $::env(CLOCK_DELAY_STEP_PS)
set delay_index 0
set clock_target [dict create]
set clock_low [dict create]
foreach root {clk hclk} {
  set latest [dict get [latest_below [$block findNet $root]] worst]
  dict set clock_target $root [expr {$latest - $::env(CLOCK_SKEW_GOAL_PS) + 0.5 * $step}]
  lassign [balance $root [dict get $clock_target $root] 0 $::env(CLOCK_BALANCE_PASSES) $delay_index] low delay_index
  dict set clock_low $root $low
}

# feed each macro through a buffer chain from beside a tree driver, so that the long wire to its pin
# never loads the register tree. The chain starts above the nearest leaf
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

# a late macro moves its chain up one driver at a time. The macros aim at the earliest registers,
# because their inputs need about 50 ps of hold and a later macro clock costs hold buffers on every one
# of them
set target [expr {[dict get $clock_low clk] - $::env(MACRO_CLOCK_LEAD_PS)}]
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach {iterm name tap} $feeds {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    set driver [driver_of $tap]
    set upper [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    if {$arrival > $target + 0.5 * $step && $upper ne "NULL" && [llength [$upper getBTerms]] == 0} {
      # old chain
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

set delay_index [tune_feeds $feeds $target $delay_index]

# balance once more on legal positions, because legalizing the delay buffers and feed stages shifted
# macro clocks by up to 30 ps
legalize_around_clock
estimate_parasitics -placement
foreach root {clk hclk} {
  lassign [balance $root [dict get $clock_target $root] 1 2 $delay_index] low delay_index
  dict set clock_low $root $low
}
set delay_index [tune_feeds $feeds [expr {[dict get $clock_low clk] - $::env(MACRO_CLOCK_LEAD_PS)}] $delay_index]
legalize_around_clock
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
foreach clock {clk hclk} {
  puts [format "clock: %s mean arrival %.1f ps at slow, %.1f ps at fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# lock the tree through repair, because legalizing beside thousands of hold buffers moved clock gates
# by up to 17 um and their registers by 15 to 24 ps
set tree_cells {}
foreach root {clk hclk} {
  set pending [list [$block findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach {kind iterm} [tree_loads $net] {
      if {$kind eq "branch"} {
        lappend tree_cells [$iterm getInst]
        lappend pending [[branch_output [$iterm getInst]] getNet]
      }
    }
  }
}
foreach inst $tree_cells {
  $inst setPlacementStatus LOCKED
}

# design and timing repair, SLVT for setup only
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $::env(SETUP_VT_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose

set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
