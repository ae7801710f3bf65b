# the register whose scan input a net reaches, through repair buffers
proc next_register {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set block [ord::get_db_block]
set ::crossing_registers [crossing_registers $block]
puts "scan: [dict size $::crossing_registers] crossing registers"

# take each chain leaf by leaf, in the order in which its leaves first appear, because neighbours on
# different leaves need hold buffers on their shift paths
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chain_count == 0} {
  utl::error FLW 13 "no scan_in port to start a chain from"
}

for {set index 0} {$index < $chain_count} {incr index} {
  # walk the chain from its input port
  set first_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set iterm [next_register $first_net]
  set first_net [$iterm getNet]
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend chain $inst
    set iterm [next_register [[$inst findITerm QN] getNet]]
  }
  set last_net [[[lindex $chain end] findITerm QN] getNet]

  # the topmost buffer that serves the output port alone moves to the new last register
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_load ""
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set out_load [[$driver getInst] findITerm A]
    set net [$out_load getNet]
  }
  if {$out_load eq "" && [$port getNet] ne $last_net} {
    utl::error FLW 12 "scan_out\[$index\] is not reached from the end of its chain"
  }

  # leaf order
  set leaf_rank [dict create]
  set keyed {}
  set position 0
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf $position
    }
    lappend keyed [list $inst [dict get $leaf_rank $leaf] $position]
    incr position
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  set domain [clock_source [[lindex $order end] findITerm CLK]]
  set order [free_chain_ends $order $domain "chain $index"]

  # restitch
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$out_load ne ""} {
    $out_load disconnect
    $out_load connect $previous
  } else {
    $port connect $previous
  }
  puts "scan: chain $index of [llength $order] registers reordered by leaf, leaf changes\
    [leaf_changes $chain] before and [leaf_changes $order] after, $::chain_end_moves ends moved"
}
