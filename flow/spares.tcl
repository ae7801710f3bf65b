# spare cells in clusters, placed after the first global placement and held FIRM, so that the chain
# stitch takes their flops and later placement works around them
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie_pin [lindex $::env(TIE_LOW) 1]

# fixed shapes that a spare must keep clear of
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge, nearest the cluster centre first
proc rows_near {block y} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# first free run of sites for a master in a row segment of the cluster
proc free_site {row master x_low x_high others} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [$master getWidth]
  set x [expr {max($x_low, [$box xMin])}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  while {$x + $width <= min($x_high, [$box xMax])} {
    set candidate [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
    if {![overlaps $candidate $others]} {
      return $candidate
    }
    incr x $site
  }
  return ""
}

# supply pins by hand, because global_connect skips a dont_touch cell
proc connect_supply {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# registers by clock around each cluster, so that its spare flops follow the clock of the logic there
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [clock_source [$inst findITerm CLK]]]
  }
}

set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master count
  lappend mix $master $count
}
set reach [expr {$::env(SPARE_CLOCK_REACH_UM) * $dbu}]
set half_width [expr {$::env(SPARE_CLUSTER_HALF_UM) * $dbu}]
set cluster 0
set spares 0
set hclk_flops 0
foreach centre $::env(SPARE_CLUSTERS) {
  lassign [split $centre :] centre_x centre_y
  set centre_x [expr {round($centre_x * $dbu)}]
  set centre_y [expr {round($centre_y * $dbu)}]
  set prefix [format "spare_c%02d" $cluster]

  # clock of the spare flops
  set near [dict create clk 0 hclk 0]
  foreach register $registers {
    lassign $register x y domain
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach && [dict exists $near $domain]} {
      dict incr near $domain
    }
  }
  set flop_count 0
  foreach {master count} $mix {
    if {[string match SDF* $master]} {
      incr flop_count $count
    }
  }
  set total [expr {[dict get $near clk] + [dict get $near hclk]}]
  set on_hclk 0
  if {[dict get $near hclk] > 0} {
    set on_hclk [expr {max(1, round($flop_count * double([dict get $near hclk]) / $total))}]
  }

  # tie cell at the centre
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm $tie_pin] connect $low
  connect_supply $block $tie
  set cells [list $tie]

  set flop_index 0
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 20 "spare master $master_name is not in the libraries"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            set clock [expr {$flop_index < $on_hclk ? "hclk" : "clk"}]
            $iterm connect [[$block findBTerm $clock] getNet]
          }
          SE {
            $iterm connect $scan_enable
          }
          SI {}
          default {
            $iterm connect $low
          }
        }
      }
      connect_supply $block $inst
      if {[string match SDF* $master_name]} {
        if {$flop_index < $on_hclk} {
          incr hclk_flops
        }
        incr flop_index
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr spares
    }
  }

  $low setDoNotTouch 1
  $tie setDoNotTouch 1

  # rows outward from the centre, each filled from the left of the cluster's span
  set span [list [expr {$centre_x - $half_width}] [expr {$centre_y - $half_width - $dbu}] \
    [expr {$centre_x + $half_width}] [expr {$centre_y + $half_width + $dbu}]]
  set local {}
  foreach box $obstacles {
    if {[overlaps $span [list $box]]} {
      lappend local $box
    }
  }
  set rows [rows_near $block $centre_y]
  set row_index 0
  foreach inst $cells {
    set site ""
    while {$site eq "" && $row_index < [llength $rows]} {
      set row [lindex $rows $row_index]
      if {abs([[$row getBBox] yMin] - $centre_y) > $half_width} {
        set row_index [llength $rows]
        break
      }
      set site [free_site $row [$inst getMaster] [expr {$centre_x - $half_width}] [expr {$centre_x + $half_width}] \
        $local]
      if {$site eq ""} {
        incr row_index
      }
    }
    if {$site eq ""} {
      utl::error FLW 21 "$prefix has no free site for [$inst getName] within $::env(SPARE_CLUSTER_HALF_UM) um of\
        its centre"
    }
    lassign $site x0 y0 x1 y1
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    lappend local $site
  }
  puts [format "spares: %s at %.1f %.1f um, %d cells, %d flops on hclk, %d clk and %d hclk registers within %s um" \
    $prefix [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $cells] $on_hclk \
    [dict get $near clk] [dict get $near hclk] $::env(SPARE_CLOCK_REACH_UM)]
  incr cluster
}
puts "spares: $spares spare cells in $cluster clusters, $hclk_flops flops on hclk"
