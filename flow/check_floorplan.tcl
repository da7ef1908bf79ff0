# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set platform $env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_utilization 0.66
set target_aspect      2.0
set target_signal      M1-M7
set target_power       {M8 M9}
set side_layers        {M4 M6}
set edge_layer         M5

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

if {$floorplan_utilization != $target_utilization} {
  fail "the floorplan aims at [expr {100 * $floorplan_utilization}]% utilization, not 66%"
}
if {$floorplan_aspect != $target_aspect} {
  fail "the floorplan aims at an aspect of $floorplan_aspect, not 2"
}
if {$signal_layers ne $target_signal} {
  fail "signals are routed on $signal_layers, not $target_signal"
}
if {$power_layers ne $target_power} {
  fail "the power mesh is on $power_layers, not $target_power"
}
if {$side_pin_layers ne $side_layers || $south_north_layer ne $edge_layer} {
  fail "pins are set on $side_pin_layers and $south_north_layer, not M4/M6 and M5"
}
if {$channel_min < 5.0} {
  fail "the least channel is $channel_min um, under 5 um"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - $target_aspect) > 0.1 * $target_aspect} {
  fail [format "outline %.1f x %.1f um is %.2f:1, not about 2:1" $die_width $die_height $aspect]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization and the SLVT share are counted once, by the target check, whose
# band runs from two points under the floorplan's 66% to ten over it
set failed [catch {exec python3 scripts/check_targets.py $env(DEF)} targets]
puts $targets
if {$failed} {
  fail "the target check failed on $env(DEF)"
}
puts [format "outline %.2f x %.2f um (%.2f:1)" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Macros: keep-outs, pin edges and channels
# ----------------------------------------------------------------------------

# Side of a macro on which its signal pins lie, from their placed shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    dict incr sums west [expr {abs([$pin xMin] - [$box xMin]) < 100}]
    dict incr sums east [expr {abs([$pin xMax] - [$box xMax]) < 100}]
    dict incr sums south [expr {abs([$pin yMin] - [$box yMin]) < 100}]
    dict incr sums north [expr {abs([$pin yMax] - [$box yMax]) < 100}]
  }
  set best west
  foreach side {east south north} {
    if {[dict get $sums $side] > [dict get $sums $best]} {
      set best $side
    }
  }
  return $best
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($channel_min * $dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $name

  # lane 0 faces east, lane 1 west, the shared table either way
  set side [pin_side $inst]
  if {[regexp {lane\\?\[(\d+)} $name -> lane]} {
    set wanted [expr {$lane == 0 ? "east" : "west"}]
    if {$side ne $wanted} {
      fail "$name ([$inst getOrient]) has its pins on the $side edge, away from its logic in the $wanted"
    }
  }

  # The channel in front of the pin edge stays in the core and free of macros
  switch $side {
    east {set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1]}
    west {set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1]}
    north {set strip [list $x0 $y1 $x1 [expr {$y1 + $channel}]]}
    south {set strip [list $x0 [expr {$y0 - $channel}] $x1 $y0]}
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax] || [lindex $strip 1] < [$core yMin] || [lindex $strip 3] > [$core yMax]} {
    fail "$name has under $channel_min um of core in front of its pins"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_list [$other getBBox]]]} {
      fail "$name faces [$other getName] across less than $channel_min um"
    }
  }
}

# No standard cell within a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach {keepout name} $keepouts {
    if {[overlaps $box $keepout]} {
      if {$intruders < 5} {
        fail "[$inst getName] stands in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders >= 5} {
  fail "$intruders cells in all stand in macro keep-outs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge and layer of a port's pin
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [$box yMin]]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list east $layer [$box yMin]]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list south $layer [$box xMin]]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list north $layer [$box xMin]]
      }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  lassign [pin_place $bterm] edge layer offset
  if {[regexp {^(nbrw_in|nbrw_out|ring_in)\[} $name]} {
    set wanted west
  } elseif {[regexp {^(nbre_in|nbre_out|ring_out)\[} $name]} {
    set wanted east
  } elseif {[regexp {^pt_} $name]} {
    set wanted north
  } else {
    set wanted south
  }
  set layers [expr {$wanted in {west east} ? $side_layers : $edge_layer}]
  if {$edge ne $wanted || $layer ni $layers} {
    fail "pin $name is on the $edge edge on $layer, not on the $wanted edge on [join $layers /]"
  }
}

# Straight-across partners share offset and layer
set partners {nbrw_in nbre_out nbrw_out nbre_in ring_in ring_out}
foreach {west east} $partners {
  foreach bterm [$block getBTerms] {
    if {![regexp "^$west\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      continue
    }
    set partner [$block findBTerm "$east\[$bit\]"]
    if {$partner eq "NULL"} {
      fail "$west\[$bit\] has no partner $east\[$bit\]"
      continue
    }
    lassign [pin_place $bterm] - west_layer west_offset
    lassign [pin_place $partner] - east_layer east_offset
    if {$west_layer ne $east_layer || $west_offset != $east_offset} {
      fail "$west\[$bit\] ($west_layer at [um $west_offset]) and $east\[$bit\] ($east_layer at [um $east_offset]) are not straight across"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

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
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flip-flop"
  }
}

# Nets reached from a net through the buffers and inverter pairs that repair
# put in. A net behind an odd number of inverters carries the complement and
# is left out, so that a chain never reads an inverted bit.
proc buffered {net} {
  set nets [list $net]
  set inverted [list 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set flip 1
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend inverted [expr {[lindex $inverted $index] ^ $flip}]
      }
    }
  }
  set even {}
  foreach reached $nets odd $inverted {
    if {!$odd} {
      lappend even $reached
    }
  }
  return $even
}

set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set ends {}
  while {1} {
    set next ""
    set ends {}
    foreach reached [buffered $net] {
      lappend ends {*}[lmap bterm [$reached getBTerms] {$bterm getName}]
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  incr stitched $length
  if {"scan_out\[$chain\]" ni $ends} {
    fail "chain $chain from scan_in\[$chain\] does not end on scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain crosses clocks: [dict keys $domains]"
  }
  set wanted [expr {$chain == $chains - 1 ? "cfg_clk" : "clk"}]
  if {[dict size $domains] == 1 && [lindex [dict keys $domains] 0] ne $wanted} {
    fail "chain $chain is clocked by [dict keys $domains], not $wanted"
  }
  if {$last ne "" && [regexp {u_sync\w*[./]first} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$length > 1.5 * $scan_chain_target} {
    fail "chain $chain holds $length flip-flops, over 1.5 times $scan_chain_target"
  }
  puts [format "chain %2d  %-8s %6d flip-flops" $chain [join [dict keys $domains]] $length]
}
if {$stitched != $scan_flops} {
  fail "the chains hold $stitched of $scan_flops scan flip-flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
