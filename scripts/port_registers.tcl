# Port registers of the mode-decision unit
# Sourced by the project's clock tree check and by the tree stage, which
# both measure the port registers' clock offsets from the mean arrival.

# Ports without a port register: clocks, resets and test pins
set ::port_register_skipped {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}

# Sort the cells
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll|dlh)} [$master getName]]}]
}

# Trace the port registers
# An input is followed through any logic to the data pins of the first
# flip-flops. An output is followed back through buffers and inverters to its
# flip-flop. Clocks, resets and test pins have no port register.
proc first_flops {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc driving_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[is_flop $driver] || [regexp {^sg13g2_tie} $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
