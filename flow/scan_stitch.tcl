set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers by domain with their centres
set registers [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $registers $domain]} {
    utl::error FLW 10 "[$inst getName] is clocked from '$domain'"
  }
  dict lappend registers $domain [list $inst {*}[centre $inst]]
}

# strips of equal count along x, each chain up and down its strip in bands
proc order_chains {entries count band} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lsort -integer -index 2 [lrange $entries $first $last]]
    set bands [dict create]
    foreach entry $strip {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      set forward [expr {!$forward}]
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# one chain a scan_in port, the last one on hclk
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chain_count < 2} {
  utl::error FLW 14 "$chain_count scan_in ports, against one chain for each clock at least"
}
set band [expr {10 * $dbu}]
set chains [concat [order_chains [dict get $registers clk] [expr {$chain_count - 1}] $band] \
  [order_chains [dict get $registers hclk] 1 $band]]
set domains [concat [lrepeat [expr {$chain_count - 1}] clk] hclk]

# crossing registers, kept off the chain ends
set ::crossing_registers [crossing_registers $block]
puts "scan: [dict size $::crossing_registers] crossing registers"

# stitch
set chain_index 0
foreach chain $chains domain $domains {
  set chain [free_chain_ends $chain $domain "chain $chain_index"]

  set previous [$block findNet "scan_in\[$chain_index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_index}_[llength $chain]_[$inst getId]"]
      $output connect $previous
    }
  }

  # the last register takes scan_out over from its tie cell
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set tie ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 11 "scan_out\[$chain_index\] is not tied low"
  }
  $port connect $previous

  puts "scan: chain $chain_index on $domain, [llength $chain] registers, $::chain_end_moves ends moved"
  incr chain_index
}

# drop unused tie cells
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
