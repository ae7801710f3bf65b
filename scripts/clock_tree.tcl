source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# one corner per session, because OpenSTA mixes the arrivals of corners loaded together
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set corner_libs [dict create SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL clock_tree unknown corner '$corner', expected SS, TT or FF"
  exit 1
}
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
if {[info exists ::env(FUNC_SDC)]} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/func.sdc
}

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  puts "NOTE clock_tree parasitics from $::env(CLOCK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the flow's clock wire layer, because the platform's default is about M4
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  puts "NOTE clock_tree parasitics estimated from placement"
}

# skew limit, which the environment may only lower
set limit 35.0
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] && [string is double -strict $::env(CLOCK_SKEW_LIMIT_PS)]
    && $::env(CLOCK_SKEW_LIMIT_PS) < $limit} {
  set limit [expr {double($::env(CLOCK_SKEW_LIMIT_PS))}]
}
set check_name clock_tree
set failures 0
source scripts/result.tcl

proc summary {arrivals} {
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
    $low [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}]]
}

# late arrivals at register and SRAM clock pins
set registers [dict create]
foreach clock {clk hclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    dict set registers [get_full_name $cell] $arrival
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    result 0 "$clock: no register clock pins found"
    continue
  }
  puts "NOTE clock_tree $clock insertion delay at $corner over [llength $flops] registers: [summary $flops]"
  set judged $flops
  set label "registers"
  if {[llength $macros] > 0} {
    puts "NOTE clock_tree $clock insertion delay at $corner over [llength $macros] SRAMs: [summary $macros]"
    set judged [concat $flops $macros]
    set label "registers and SRAMs"
  }
  set spread [expr {[tcl::mathfunc::max {*}$judged] - [tcl::mathfunc::min {*}$judged]}]
  result [expr {$spread <= $limit}] [format "%s skew %.1f ps over %d %s at %s, limit %.1f ps" \
    $clock $spread [llength $judged] $label $corner $limit]
}

# path skew from the arrivals above, because the path's own figure adds the uncertainty and the
# spread between early and late derates
foreach delay {max min} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_check] || [$path_end is_gated_clock] || [$path_end is_path_delay]} {
      continue
    }
    set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    set end [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    set clock [get_full_name [get_property $path_end endpoint_clock]]
    if {![dict exists $registers $start] || ![dict exists $registers $end]
        || [get_full_name [get_property $path_end startpoint_clock]] ne $clock} {
      continue
    }
    set skew [expr {[dict get $registers $start] - [dict get $registers $end]}]
    if {$delay eq "min"} {
      set skew [expr {-$skew}]
    }
    if {![dict exists $worst $clock] || $skew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $skew $start $end]
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  dict for {clock found} $worst {
    lassign $found skew start end
    puts [format "NOTE clock_tree %s worst %s path skew %.1f ps at %s, from %s to %s" $clock $check $skew \
      $corner $start $end]
  }
}

if {$failures > 0} {
  exit 1
}
