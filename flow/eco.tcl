set ::typical_corner 1
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_3_fill
set block [ord::get_db_block]

# extracted parasitics of the filled block
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fill.spef
}
report_stage 5_3_fill_extracted

proc faster_master {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set faster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

# clock skew trim
# routed clock branches still spread wider than the skew budget, so the cells above the latest sinks
# take the SLVT flavour, which needs no new wiring; a cell is left alone when a sink below it is near
# the clock's earliest arrival at any corner
proc clock_path {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $cells
}

# the pin's arrival_max_rise is the latest over all corners, which is always slow, so each corner is
# read from the corner named in the tag of every late path at the pin
set skew_corners {slow typical fast}
proc sink_arrivals {sinks} {
  sta::find_timing
  set arrivals [dict create]
  foreach {pin cells} $sinks {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        set corner [lindex [$path tag] 1]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $corner $pin] || $arrival > [dict get $arrivals $corner $pin]} {
          dict set arrivals $corner $pin $arrival
        }
      }
      $paths finish
    }
  }
  foreach corner $::skew_corners {
    if {![dict exists $arrivals $corner] || [dict size [dict get $arrivals $corner]] != [llength $sinks] / 2} {
      error "eco: clock arrivals missing at $corner"
    }
  }
  return $arrivals
}

proc skew_by_corner {arrivals} {
  set skew [dict create]
  foreach corner $::skew_corners {
    set values [dict values [dict get $arrivals $corner]]
    dict set skew $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $skew
}

proc skew_text {skew} {
  set parts {}
  dict for {corner value} $skew {
    lappend parts [format "%.1f ps at %s" $value $corner]
  }
  return [join $parts ", "]
}

proc hold_by_corner {} {
  return [list fast [worst_slack -min -corner fast] typical [worst_slack -min -corner typical]]
}

set trimmed 0
foreach clock {clk hclk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend sinks $pin [clock_path $pin]
  }
  set arrivals [sink_arrivals $sinks]
  set skew [skew_by_corner $arrivals]
  set hold [hold_by_corner]
  for {set round 0} {$round < $::env(ECO_SKEW_ROUNDS)} {incr round} {
    set slow [dict get $arrivals slow]
    puts [format "eco: %s round %d, sinks %.1f to %.1f ps at slow, skew %s" $clock $round \
      [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] [skew_text $skew]]

    # each corner's window above its earliest sink
    set earliest_below [dict create]
    foreach corner $::skew_corners {
      set earliest($corner) [tcl::mathfunc::min {*}[dict values [dict get $arrivals $corner]]]
      set high($corner) [expr {$earliest($corner) + $::env(CLOCK_SKEW_LIMIT_PS) - $::env(ECO_SKEW_GUARD_PS)}]
      foreach {pin path} $sinks {
        set arrival [dict get $arrivals $corner $pin]
        foreach inst $path {
          if {![dict exists $earliest_below $corner $inst] || $arrival < [dict get $earliest_below $corner $inst]} {
            dict set earliest_below $corner $inst $arrival
          }
        }
      }
    }

    # the deepest cell that may still be made faster above each sink that is late at any corner
    set cells {}
    foreach {pin path} $sinks {
      set late 0
      foreach corner $::skew_corners {
        if {[dict get $arrivals $corner $pin] > $high($corner)} {
          set late 1
        }
      }
      if {!$late} {
        continue
      }
      foreach inst $path {
        if {[faster_master [[$inst getMaster] getName]] eq ""} {
          continue
        }
        set near_earliest 0
        foreach corner $::skew_corners {
          if {[dict get $earliest_below $corner $inst] < $earliest($corner) + $::env(ECO_SKEW_FLOOR_PS)} {
            set near_earliest 1
          }
        }
        if {$near_earliest} {
          continue
        }
        if {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
        break
      }
    }
    if {[llength $cells] == 0} {
      break
    }

    foreach inst $cells {
      $inst swapMaster [faster_master [[$inst getMaster] getName]]
    }
    set arrivals_after [sink_arrivals $sinks]
    set skew_after [skew_by_corner $arrivals_after]
    set hold_after [hold_by_corner]

    # a round is undone when it widens the skew of a corner beyond the trim's target or takes hold below
    # the margin; a corner within the target may widen by a fraction of a picosecond, because a swapped
    # cell loads its driver differently, and undoing that would stop the trim at the other corners
    set worse {}
    foreach corner $::skew_corners {
      set before [dict get $skew $corner]
      set after [dict get $skew_after $corner]
      if {$after > $before && $after > $::env(CLOCK_SKEW_LIMIT_PS) - $::env(ECO_SKEW_GUARD_PS)} {
        lappend worse [format "skew %.2f ps at %s against %.2f" $after $corner $before]
      }
    }
    dict for {corner slack} $hold_after {
      if {$slack < min([dict get $hold $corner], $::env(HOLD_MARGIN_PS))} {
        lappend worse [format "hold %.1f ps at %s against %.1f" $slack $corner [dict get $hold $corner]]
      }
    }
    if {[llength $worse] > 0} {
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-2]L]
      }
      puts "eco: $clock round $round undone, [join $worse {, }]"
      break
    }
    incr trimmed [llength $cells]
    set arrivals $arrivals_after
    set skew $skew_after
    set hold $hold_after
  }
  puts [format "eco: %s skew %s after the trim, hold %.1f ps at fast, %.1f ps at typical" $clock [skew_text $skew] \
    [dict get $hold fast] [dict get $hold typical]]
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
puts [format "eco: %d clock cells to SLVT, clk sinks %.1f to %.1f ps at slow, setup %.1f ps, hold %.1f ps" $trimmed \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [worst_slack -max -corner slow] \
  [worst_slack -min -corner fast]]

# cells on the worst setup paths take the SLVT flavour of the same footprint, which leaves every pin
# and wire where it was; a cell on a path with little hold slack keeps its flavour

set swapped 0
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq "" || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $::env(ECO_HOLD_GUARD_PS)} {
      continue
    }
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    break
  }
  foreach inst $cells {
    $inst swapMaster [faster_master [[$inst getMaster] getName]]
  }
  incr swapped [llength $cells]
  puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps at slow, hold %.1f ps at fast" $round \
    [llength $cells] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
puts "eco: $swapped cells swapped to SLVT"

# slew and load misses left after routing take the SLVT flavour of their net's driver as well; register
# clock pins are judged at typical, where their limit applies
proc typical_slew {pin} {
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[typical_slew $pin] > $::env(CLOCK_SLEW_LIMIT_PS) - $::env(ECO_SLEW_GUARD_PS)} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

for {set round 0} {$round < 3} {incr round} {
  set misses [electrical_misses]
  set drivers {}
  foreach name $misses {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[faster_master [[$inst getMaster] getName]] ne "" && [lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  puts [format "eco: slew round %d, %d pins over their limit, %d drivers to SLVT" $round [llength $misses] \
    [llength $drivers]]
  if {[llength $drivers] == 0} {
    break
  }
  foreach inst $drivers {
    $inst swapMaster [faster_master [[$inst getMaster] getName]]
  }
}
foreach name [electrical_misses] {
  puts "eco: still over its limit, $name"
}
puts [format "eco: setup %.1f ps at slow, hold %.1f ps at fast" [worst_slack -max -corner slow] \
  [worst_slack -min -corner fast]]

check_placement -verbose
save_stage 5_4_eco
