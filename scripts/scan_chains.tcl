read_db $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set block [ord::get_db_block]
write_verilog $out/netlist.v

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# scan inputs and scan outputs that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [output_net $inst] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# one chain for each scan_in bit
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chain_count == 0} {
  puts "FAIL scan_flush ports: no scan_in port"
  exit 1
}

# walk each chain
set arguments {}
set chain_ends [dict create]
set total 0
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set ends {}
  set length 0
  set inverters 0
  set fault ""
  while {$fault eq ""} {
    set found [reached $net]
    if {[llength $found] == 0} {
      set fault "cut after register $length"
      break
    }
    if {[llength $found] > 1} {
      set fault "forks into [llength $found] after register $length"
      break
    }
    lassign [lindex $found 0] kind object inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set fault "ends at $object"
      }
      break
    }
    incr length
    if {$length == 1} {
      lappend ends $object
    }
    set last $object
    if {$length > $scan_flops} {
      set fault "loops"
      break
    }
    set net [[$object findITerm QN] getNet]
  }

  if {$fault ne ""} {
    puts "FAIL scan_flush chain $chain: $fault"
    incr broken
    continue
  }
  lappend ends $last
  dict set chain_ends $chain $ends
  puts "NOTE scan_flush chain $chain ends: [[lindex $ends 0] getName] first, [$last getName] last"
  puts "NOTE scan_flush chain $chain: $length registers and $inverters inverters counted in the netlist"
  lappend arguments "+length$chain=$length" "+invert$chain=[expr {($length + $inverters) % 2}]"
  incr total $length
}

if {$broken == 0 && $total == $scan_flops} {
  puts "PASS scan_flush stitching: all $scan_flops scan flops on the $chain_count chains"
} elseif {$broken == 0} {
  puts "FAIL scan_flush stitching: $total of $scan_flops scan flops on the $chain_count chains"
  incr broken
}

# chain ends, which may be neither a crossing register, a synchroniser's first stage nor a spare
source flow/scan_domain.tcl
set ::crossing_registers [crossing_registers $block]
set bad_ends 0
dict for {chain ends} $chain_ends {
  foreach inst $ends {
    set domain [clock_source [$inst findITerm CLK]]
    if {![free_end $inst $domain]} {
      set kind [expr {[dict exists $::crossing_registers [$inst getName]] ? "a crossing register" :
        ([first_stage $inst $domain] ? "a synchroniser's first stage" : "a spare")}]
      puts "FAIL scan_flush chain ends: chain $chain on $domain starts or ends on [$inst getName], $kind"
      incr bad_ends
    }
  }
}
if {$bad_ends == 0 && [dict size $chain_ends] == $chain_count} {
  puts "PASS scan_flush chain ends: the [expr {2 * $chain_count}] ends of the $chain_count chains are free of the\
    [dict size $::crossing_registers] crossing registers, synchroniser first stages and spares"
} else {
  incr broken
}

set file [open $out/chains.args w]
puts $file [join $arguments "\n"]
close $file

if {$broken > 0} {
  exit 1
}
