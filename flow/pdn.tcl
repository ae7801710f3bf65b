source flow/setup.tcl
load_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, straps, risers and mesh
define_pdn_grid -name core -voltage_domains Core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4 -extend_to_boundary

# bank channel straps
# the core straps' phase left one channel with a single M5 pair over its rails, and the far end of those
# rails dropped most, so each channel between macros gets pairs of its own until every rail is within
# CHANNEL_STRAP_REACH_UM of a pair that lands on it whole
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set halo $::env(MACRO_ROW_HALO)
set reach $::env(CHANNEL_STRAP_REACH_UM)
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_gap 0.3
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
  }
}

set channel_pairs 0
foreach west $macro_boxes {
  lassign $west west_x0 west_y0 west_x1 west_y1
  set east_x0 ""
  foreach east $macro_boxes {
    lassign $east x0 y0 x1 y1
    if {$x0 >= $west_x1 && $y0 < $west_y1 && $y1 > $west_y0 && ($east_x0 eq "" || $x0 < $east_x0)} {
      set east_x0 $x0
    }
  }
  if {$east_x0 eq "" || $east_x0 - $west_x1 < 2 * $halo + $pair_width} {
    continue
  }

  # rails run between the halos, and a pair's vias need a strap width of rail beyond it
  set rail_x0 [expr {$west_x1 + $halo}]
  set rail_x1 [expr {$east_x0 - $halo}]
  set low [expr {$rail_x0 + $pair_width / 2 + $strap_width}]
  set high [expr {$rail_x1 - $pair_width / 2 - $strap_width}]
  set core_pairs {}
  set whole_pairs {}
  for {set center [expr {$core_x + $strap_offset + ($strap_width + $strap_spacing) / 2}]} \
      {$center < $rail_x1 + $strap_pitch} {set center [expr {$center + $strap_pitch}]} {
    lappend core_pairs $center
    if {$center >= $low && $center <= $high} {
      lappend whole_pairs $center
    }
  }

  # cover the rails from the west, taking the furthest core pair that reaches the first point left bare;
  # a pair closer than a new one could stand counts as reaching it
  set covered $rail_x0
  set added {}
  while {$covered < $rail_x1} {
    set next ""
    foreach pair $whole_pairs {
      if {$pair - $reach <= $covered + $pair_width + $pair_gap && $pair + $reach > $covered} {
        set next $pair
      }
    }
    if {$next eq ""} {
      set next [expr {min($covered + $reach, $high)}]
      foreach pair $core_pairs {
        if {abs($pair - $next) < $pair_width + $pair_gap} {
          set next [expr {$pair - $pair_width - $pair_gap}]
        }
      }
      if {$next + $reach <= $covered} {
        utl::error FLW 5 [format "no room for an M5 pair at %.3f um in the channel at %.3f um" $covered $west_x1]
      }
      set offset [expr {$next - ($strap_width + $strap_spacing) / 2 - $core_x}]
      add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $offset -number_of_straps 1
      lappend added [format %.3f $next]
      incr channel_pairs
    }
    set covered [expr {$next + $reach}]
  }
  puts [format "pdn: channel %.3f to %.3f um, core pairs over whole rails at %s, added at %s" $west_x1 $east_x0 \
    [join [lmap pair $whole_pairs {format %.3f $pair}] " "] [expr {[llength $added] ? [join $added " "] : "none"}]]
}
puts "pdn: $channel_pairs channel pairs added"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# set the V6 cut pitch, because pdngen packs the cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the spacing rules too
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply stripes on M4, reached from the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains Core -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
