# ============================================================================
# ports.tcl : registers behind the ports, for placement and the clock tree
# ============================================================================

# The registers behind a port and the buffers and inverters on the way,
# as {registers gates}
proc port_cells {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  set gates {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$input && [$iterm isInputSignal]} {
        if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend gates $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {!$input && [$iterm isOutputSignal]} {
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend gates $inst
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [list $found $gates]
}

proc port_flops {bterm} {
  lindex [port_cells $bterm] 0
}

proc group_flops {groups} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^([a-z_]+)\[} [$bterm getName] -> group] && $group in $groups} {
      foreach inst [port_flops $bterm] {
        dict set flops [$inst getName] $inst
      }
    }
  }
  return [dict values $flops]
}

# Nets from the pins of the groups to their registers
proc group_nets {groups} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^([a-z_]+)\[} [$bterm getName] -> group] && $group in $groups} {
      lappend nets [$bterm getNet]
      foreach gate [lindex [port_cells $bterm] 1] {
        lappend nets [[$gate findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Repair leaves a net marked do-not-touch alone
proc hold_repair_skips {groups skip} {
  foreach net [group_nets $groups] {
    $net setDoNotTouch $skip
  }
}
