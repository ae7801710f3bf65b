# the clock port behind a register, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# synchronizer first stage, with data straight from another domain or a port
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      return [expr {[clock_source [[$iterm getInst] findITerm CLK]] ne $domain}]
    }
  }
  return 0
}

# crossing registers: a register whose D pin sees a register of the other clock, or whose output reaches
# a register, clock gate or SRAM input of the other clock, through logic only
proc element_bit {inst} {
  set id [$inst getId]
  if {![info exists ::element_bit($id)]} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm clk]
    }
    set source [clock_source $pin]
    if {$source eq "" && [info exists ::macro_clocks]} {
      foreach {iterm root} $::macro_clocks {
        if {[$iterm getInst] eq $inst} {
          set source $root
        }
      }
    }
    set ::element_bit($id) [dict get {clk 1 hclk 2 {} 0} $source]
  }
  return $::element_bit($id)
}

proc element_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$inst findITerm SI] ne "NULL"} {
    return register
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return logic
}

proc sink_mask {net} {
  set id [$net getId]
  if {[info exists ::sink_mask($id)]} {
    return $::sink_mask($id)
  }
  set ::sink_mask($id) 0
  set mask 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [element_kind $inst] {
      register {
        if {$pin eq "D"} {
          set mask [expr {$mask | [element_bit $inst]}]
        }
      }
      gate {
        if {$pin eq "ENA"} {
          set mask [expr {$mask | [element_bit $inst]}]
        }
      }
      macro {
        if {$pin ne "clk"} {
          set mask [expr {$mask | [element_bit $inst]}]
        }
      }
      logic {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set mask [expr {$mask | [sink_mask [$output getNet]]}]
          }
        }
      }
    }
  }
  set ::sink_mask($id) $mask
  return $mask
}

proc source_mask {net} {
  set id [$net getId]
  if {[info exists ::source_mask($id)]} {
    return $::source_mask($id)
  }
  set ::source_mask($id) 0
  set mask 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [element_kind $inst] {
      register - macro {
        set mask [expr {$mask | [element_bit $inst]}]
      }
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set mask [expr {$mask | [source_mask [$input getNet]]}]
          }
        }
      }
    }
  }
  set ::source_mask($id) $mask
  return $mask
}

proc crossing_registers {block} {
  array unset ::element_bit
  array unset ::sink_mask
  array unset ::source_mask
  set crossing [dict create]
  foreach inst [$block getInsts] {
    if {[element_kind $inst] ne "register"} {
      continue
    }
    set other [expr {3 & ~[element_bit $inst]}]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {($data ne "NULL" && [source_mask $data] & $other) || ($output ne "NULL" && [sink_mask $output] & $other)} {
      dict set crossing [$inst getName] 1
    }
  }
  return $crossing
}

# a chain starts and ends on a register that is neither a crossing register, a synchroniser's first stage
# nor a spare, because the crossing search names an end register after the scan port that it shares
proc free_end {inst domain} {
  return [expr {![dict exists $::crossing_registers [$inst getName]] && ![first_stage $inst $domain]
    && ![string match spare_* [$inst getName]]}]
}

proc free_chain_ends {chain domain label} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {[free_end [lindex $chain $last] $domain]} {
      break
    }
  }
  if {$last < 1} {
    utl::error FLW 15 "$label on $domain has no two registers that may start and end it: each is a crossing\
      register, a synchroniser's first stage or a spare"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  for {set first 0} {$first < [llength $chain] - 1} {incr first} {
    if {[free_end [lindex $chain $first] $domain]} {
      break
    }
  }
  if {$first == [llength $chain] - 1} {
    utl::error FLW 15 "$label on $domain has no two registers that may start and end it: each is a crossing\
      register, a synchroniser's first stage or a spare"
  }
  set chain [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]
  set ::chain_end_moves [expr {($first > 0) + ($last < [llength $chain] - 1)}]
  return $chain
}
