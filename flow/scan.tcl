# ============================================================================
# scan.tcl : scan flip-flops, chains by location, scan_en tree
# ============================================================================

proc scan_port_net {block name} {
  return [[$block findBTerm $name] getNet]
}

# Removes tie cells that drive nothing any more
proc remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# Every flip-flop takes its scan twin, with the enable on scan_en. The twin
# has two pins more, which the database can't swap in place, so the cell is
# made anew under the same name and on the same nets. The clock gates that
# synthesis added have their test enable tied low, and get scan_en too, so
# that shift reaches the registers behind them.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      set dont_touch [$inst isDoNotTouch]
      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block $twin $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan_flop findITerm $pin] connect $net
        }
      }
      [$scan_flop findITerm SE] connect $scan_en
      $scan_flop setDoNotTouch $dont_touch
      incr swapped
    } elseif {[string match ICG* $master]} {
      set enable [$inst findITerm SE]
      if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  remove_idle_ties $block
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Port that clocks a pin's net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

proc is_sync_first_stage {inst} {
  return [regexp {u_sync\w*[./]first} [$inst getName]]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Serpentine order: bands of a fixed height from south to north, each run
# west to east and east to west in turn
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc connect_chain {block chain flops} {
  # A chain must not end on a synchronizer's first stage, whose output
  # would reach scan_out straight from a crossing
  if {[is_sync_first_stage [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      set other [lindex $flops $index]
      if {![is_sync_first_stage $other]} {
        lset flops $index [lindex $flops end]
        lset flops end $other
        break
      }
    }
  }

  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $block $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  remove_idle_driver $old
}

# Removes a net that drives nothing, with the cells behind it that then drive
# nothing either, such as the buffer and tie that held scan_out low
proc remove_idle_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
    return
  }
  if {[llength $iterms] > 1 || [[lindex $iterms 0] getIoType] ne "OUTPUT"} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_idle_driver $input
  }
}

# The ring domain's flip-flops take the last chain and the core's the others.
# Chains of one domain are equal cuts of one serpentine through its flops.
proc scan_stitch {} {
  global out_dir
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set chains [llength [get_ports {scan_in[*]}]]
  set ring_chain [expr {$chains - 1}]

  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
      clk {
        lappend core_flops $inst
      }
      cfg_clk {
        lappend ring_flops $inst
      }
      default {
        error "scan: [$inst getName] is clocked from '$port', not clk or cfg_clk"
      }
    }
  }

  set band [expr {10 * $dbu}]
  set core_flops [serpentine $core_flops $band]
  set length [expr {int(ceil([llength $core_flops] / double($ring_chain)))}]
  set report [open $out_dir/scan_chains.txt w]
  for {set chain 0} {$chain < $ring_chain} {incr chain} {
    set flops [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    connect_chain $block $chain $flops
    puts $report [format "%-4d %-8s %6d" $chain clk [llength $flops]]
  }
  connect_chain $block $ring_chain [serpentine $ring_flops $band]
  puts $report [format "%-4d %-8s %6d" $ring_chain cfg_clk [llength $ring_flops]]
  close $report
  remove_idle_ties $block
  puts "scan: [llength $core_flops] core and [llength $ring_flops] ring flip-flops on $chains chains"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Groups of nearby loads, each behind a buffer at their centre, level by
# level up to the port
proc scan_enable_tree {} {
  global scan_tree_fanout scan_buffer
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [$db findMaster $scan_buffer]
  set port_net [scan_port_net $block scan_en]
  set loads [$port_net getITerms]
  set level 0
  while {[llength $loads] > $scan_tree_fanout} {
    set insts [lmap iterm $loads {$iterm getInst}]
    set ordered [serpentine $insts [expr {20 * $dbu}]]
    set by_inst [dict create]
    foreach iterm $loads {
      dict set by_inst [$iterm getInst] $iterm
    }
    set inputs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_tree_fanout} {
      set group [lrange $ordered $start [expr {$start + $scan_tree_fanout - 1}]]
      set name "scan_en_buffer_${level}_[expr {$start / $scan_tree_fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        set iterm [dict get $by_inst $inst]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $port_net
      lappend inputs $input
    }
    set loads $inputs
    incr level
  }
  puts "scan: scan_en tree of $level levels"
}
