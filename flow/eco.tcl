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

# cells on the worst setup paths take the SLVT flavour of the same footprint, which leaves every pin
# and wire where it was; a cell on a path with little hold slack keeps its flavour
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
