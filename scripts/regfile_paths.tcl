source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(REGFILE_DB)
read_sdc $::env(REGFILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set check_name regfile_read
set failures 0
source scripts/result.tcl

# operand registers, through the tree's buffers once it is built
set operand_cells {}
set pending [get_nets -of_objects [get_pins u_back/u_regfile/u_operand_gate/u_icg/GCLK]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==input"]] {
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    } else {
      lappend operand_cells $cell
    }
  }
}
set operand_pins [get_pins -of_objects $operand_cells -filter "lib_pin_name==D"]
result [expr {[llength $operand_pins] == 144}] "operand registers: [llength $operand_pins] of 144 found"

# startpoints by unit
set selects {}
set entries {}
set others {}
foreach pin [get_fanin -to $operand_pins -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match u_back/u_sequencer/* $name]} {
    lappend selects $cell
  } elseif {[string match u_back/u_regfile/* $name]} {
    lappend entries $cell
  } else {
    lappend others $name
  }
}
set selects [lsort -unique $selects]
set entries [lsort -unique $entries]
result [expr {[llength $selects] > 0 && [llength $entries] > 0 && [llength $others] == 0}] \
  "startpoints: [llength $selects] select registers, [llength $entries] entry and carry registers, [llength $others] others"
foreach name [lrange $others 0 9] {
  puts "NOTE regfile_read other startpoint $name"
}

# a multicycle path shows as a required time beyond one period, a path delay by its flag, and a false
# path as no constrained path
proc check_group {label sources} {
  set worst ""
  set worst_end ""
  set bad {}
  foreach pin $::operand_pins {
    foreach delay {max min} {
      set path_ends [find_timing_paths -from $sources -to $pin -path_delay $delay -unconstrained]
      set path_end [lindex $path_ends 0]
      if {$path_end eq ""} {
        lappend bad "[get_full_name $pin] $delay: no path"
        continue
      }
      set required [sta::format_time [$path_end data_required_time] 3]
      if {[$path_end is_unconstrained] || ![$path_end is_check] || [$path_end is_path_delay]} {
        lappend bad "[get_full_name $pin] $delay: not a plain register check"
      } elseif {$delay eq "max" && ($required > $::period || $required < 0.5 * $::period)} {
        lappend bad "[get_full_name $pin] max: required at [format %.1f $required] ps, not within one period"
      } elseif {$delay eq "min" && ($required > 0.5 * $::period || $required < -0.5 * $::period)} {
        lappend bad "[get_full_name $pin] min: required at [format %.1f $required] ps, not at the launch edge"
      }
      if {$delay eq "max" && ![$path_end is_unconstrained]} {
        set slack [sta::format_time [$path_end slack] 3]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end $pin
        }
      }
    }
  }
  set checks [expr {2 * [llength $::operand_pins]}]
  if {[llength $bad] == 0} {
    set text "$label: $checks setup and hold checks single-cycle with no exception"
  } else {
    set text "$label: [llength $bad] of $checks setup and hold checks multicycle, under an exception or missing"
  }
  if {$worst ne ""} {
    append text ", worst setup slack [format %.1f $worst] ps"
  }
  result [expr {[llength $bad] == 0}] $text
  foreach line [lrange $bad 0 9] {
    puts "NOTE regfile_read $line"
  }
  if {$worst_end ne ""} {
    report_checks -from $sources -to $worst_end -path_delay max -format full_clock_expanded
  }
}

check_group "select to operand" $selects
check_group "entry to operand" $entries

if {$failures > 0} {
  exit 1
}
