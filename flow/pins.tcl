set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_side [expr {$::env(KEEPOUT_FRACTION) * min($die_width, $die_height)}]

proc macro_bounds {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bounds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    lappend bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $bounds
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set buffer_bottom [tcl::mathfunc::min {*}[lmap box [macro_bounds fakeram_256x128] {lindex $box 1}]]
set weight_top [tcl::mathfunc::max {*}[lmap box [macro_bounds fakeram7_64x256] {lindex $box 3}]]
set weight_east [tcl::mathfunc::max {*}[lmap box [macro_bounds fakeram7_64x256] {lindex $box 2}]]
set pin_margin 3.0

# input stream on the west edge, between the weight and buffer banks
set west_pins [port_names {s_axis_*}]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {$weight_top + $pin_margin}]-[expr {$buffer_bottom - $pin_margin}]

# output stream on the east edge, below the keep-out
set east_pins [port_names {m_axis_*}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:$pin_margin-[expr {$die_height - $keepout_side - $pin_margin}]

# fabric, clocks, resets and test on the south edge, east of the weight banks
set south_pins [port_names {clk rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$weight_east + $pin_margin}]-[expr {$die_width - $pin_margin}]

set all_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_pins
  }
}
set placed_pins [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins]}]
if {$all_pins != $placed_pins} {
  utl::error FLW 3 "$placed_pins of $all_pins ports have a side"
}
