source flow/setup.tcl

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)
read_constraints

source flow/scan_swap.tcl

# outline from the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: scan netlist %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]
if {$::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
  puts [format "floorplan: outline sized for %.1f um2 of cells" $cell_area]
}
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

# die height h from the core area (a*h - 2m)(h - 2m)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# height in whole row pairs, width on the site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set height [expr {round($height / (2.0 * $row_height)) * 2.0 * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $width $height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# process monitor keep-out, snapped out to the grid
set keepout_side [expr {$::env(KEEPOUT_FRACTION) * min($width, $height)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set keepout_x [expr {$core_x + floor(($width - $keepout_side - $core_x) / $site_width) * $site_width}]
set keepout_y [expr {$core_y + floor(($height - $keepout_side - $core_y) / $row_height) * $row_height}]
set die [$block getDieArea]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# cut the row below the keep-out too, because its rail on the keep-out edge would run inside the M1
# and M2 blockage
set row_margin [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $row_margin <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}
puts [format "floorplan: keep-out %.3f x %.3f um at (%.3f, %.3f)" \
  [expr {$width - $keepout_x}] [expr {$height - $keepout_y}] $keepout_x $keepout_y]

# macros by master, in index order
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# buffer banks along the north edge, in facing pairs
set core_top [expr {[$core yMax] / double($dbu)}]
lassign [master_size fakeram_256x128] bank_width bank_height
set buffer_banks [macros_of fakeram_256x128]
set pair_pitch [expr {2.0 * $bank_width + $::env(BANK_CHANNEL)}]
# start the row a track below the core top, because place_macro snaps a macro to the M4 tracks of its pins
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set bank_y [expr {floor(($core_top - $bank_height) / $m4_pitch) * $m4_pitch}]
set row_end [expr {$core_x + [llength $buffer_banks] / 2 * $pair_pitch}]
if {$row_end > $keepout_x} {
  utl::error FLW 4 [format "buffer banks end at %.3f um, past the keep-out at %.3f um" $row_end $keepout_x]
}
foreach {west east} $buffer_banks {
  place_macro -macro_name $west -location [list $core_x $bank_y] -orientation MY
  set east_x [expr {$core_x + $bank_width + $::env(BANK_CHANNEL)}]
  place_macro -macro_name $east -location [list $east_x $bank_y] -orientation R0
  set core_x [expr {$core_x + $pair_pitch}]
}
set core_x [expr {[$core xMin] / double($dbu)}]

# weight banks in the south-west corner, read data on top
lassign [master_size fakeram7_64x256] weight_width weight_height
lassign [macros_of fakeram7_64x256] west east
place_macro -macro_name $west -location [list $core_x $core_y] -orientation R180
place_macro -macro_name $east -location [list [expr {$core_x + $weight_width + $::env(WEIGHT_CHANNEL)}] $core_y] -orientation MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

# pins by side, placed again after global placement
source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)

save_stage 2_1_floorplan
