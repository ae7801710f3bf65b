source flow/setup.tcl
source flow/report.tcl
load_stage 3_1_global_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# output port drivers beside their pins, held there from now on, because a timing view carries the wire
# after the last driver only as pin load and loses its delay
set core [[ord::get_db_block] getCoreArea]
set port_drivers [output_drivers]
foreach {bterm driver distance} $port_drivers {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set master [$driver getMaster]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $driver setLocation $x $y
}

# design repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# tie cells
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L

# legal rows
set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
detailed_placement
foreach {bterm driver distance} $port_drivers {
  $driver setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place
