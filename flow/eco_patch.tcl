# ============================================================================
# eco_patch.tcl : FLOOR_MIN cones into the routed database, placed and routed
# ============================================================================

set flow_corners {ss}
source flow/setup.tcl
source flow/scan.tcl

read_routing_db $env(START_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $env(THREADS)
source $env(PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc eco_log {text} {
  global eco_report
  puts "eco: $text"
  puts $eco_report $text
}
set eco_report [open $out_dir/patch_report.txt w]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# An input of the patch reaches its net through a new net, an existing pin or
# a port. A port's own buffer takes the load instead of the port, whose
# input arcs must stay as they were.
proc source_net {source} {
  global block
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name of the patch is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_${pin}_eco"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $source"
  }
  return $net
}

# Nets go by name, since a handle outlives the net that it named
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] 1
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

# Inputs on nets of release 1.0 wait, so that a net that would take many of
# them, or one that a port register drives, can have them behind a buffer of
# their own
set split_fanout 4
set split_buffer BUFx4_ASAP7_75t_R
set waiting [dict create]
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach connection $connections {
    lassign $connection pin kind
    set net [source_net [lrange $connection 1 end]]
    if {$kind eq "net"} {
      [$inst findITerm $pin] connect $net
      touch $net
    } else {
      dict lappend waiting [$net getName] [$inst findITerm $pin]
    }
  }
  lappend new_cells $inst
}

# New registers join their sibling's clock and scan_en branch. Where the
# sibling hangs straight on a clock gate, the new ones get a copy of that
# gate, with the same enable, test enable and clock: the gates drive their
# registers without a tree, and twice the load made them 14 ps later, which
# took the skew over its limit. A copy is two drives stronger than its gate,
# in the clock gates' flavour, and stands between the gate and its registers, since it sits in the fill
# further from them than the gate does from its own.
proc gate_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A copy of a gate whose leaf clocks a port register, and the leaf buffer of
# new registers without a gate, take a leaf of the same tree, as deep below
# the same gate or port and driving registers and gates alone, that is least
# loaded within reach, so that no leaf takes many new sinks: 16 new
# registers on one leaf of u_regs made it 24 ps later, and scan_out with it.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_place {net} {
  set depth 0
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Registers at the ports, scan ports too, reached through buffers and
# inverters. Their clock nets, the nets between them and their ports and
# their output nets take no new load.
proc buffer_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set port_registers [dict create]
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set nets [list $net]
  for {set step 0} {$step < 8 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      dict set port_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          if {($pin in {D SI} && [$bterm getIoType] eq "INPUT") || ($pin eq "QN" && [$bterm getIoType] eq "OUTPUT")} {
            dict set port_registers [$inst getName] 1
          }
        } elseif {[buffer_cell $inst]} {
          if {[$bterm getIoType] eq "INPUT" && [$iterm getIoType] eq "INPUT"} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm getIoType] eq "OUTPUT"} {
            lappend next [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
}

# A clock net reaches a port register through buffers, inverters and gates
# anywhere below it. A new load on a net above a port register's leaf moved
# scan_out[18] by 3.6 ps at SS, so the whole subtree counts.
set reach_memo [dict create]
proc reaches_port {net} {
  global port_registers reach_memo
  set name [$net getName]
  if {[dict exists $reach_memo $name]} {
    return [dict get $reach_memo $name]
  }
  dict set reach_memo $name 0
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below ""
    if {[dict exists $port_registers [$inst getName]]} {
      set found 1
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set below [[$inst findITerm Y] getNet]
    }
    if {$below ne "" && $below ne "NULL" && [reaches_port $below]} {
      set found 1
    }
    if {$found} {
      break
    }
  }
  dict set reach_memo $name $found
  return $found
}

set leaves [dict create]
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver ne "" && [string match clkbuf_leaf* [$driver getName]] && [drives_sinks $net]} {
    dict lappend leaves [tree_place $net] $net
  }
}

# The least loaded leaf for its drive that reaches no port register, as deep
# below the same gate or port as the first choice, within a reach that
# widens until one is found, and at any depth below it only where none is.
# The first round let a copy keep its gate's leaf where no other leaf was
# within 25 um: 15 copies then went on the leaf of chain 18's first
# register, which ran 22 ps later. A leaf one level deeper made its new
# registers 70 ps later than the mean, and 9 copies on one leaf made the
# latest register 10 ps later than release 1.0's, so a leaf takes 3 at most.
# Every 10 um from the new sink counts as one unit of load. By load alone,
# lane 1's queue gate copies took leaves up to 98 um away, and one of those
# branches ran beside scan_in[21]'s path.
set leaf_added [dict create]
set leaf_most 3
proc leaf_for {net location} {
  global leaves leaf_added leaf_most dbu
  set place [tree_place $net]
  lassign $location want_x want_y
  set groups [list]
  if {[dict exists $leaves $place]} {
    lappend groups [dict get $leaves $place]
  }
  set same_root {}
  dict for {other nets} $leaves {
    if {[lindex $other 0] eq [lindex $place 0] && $other ne $place} {
      lappend same_root {*}$nets
    }
  }
  lappend groups $same_root
  set best ""
  foreach group $groups {
    foreach reach {25 50 100 200} {
      set best_load ""
      foreach leaf $group {
        lassign [[clock_driver $leaf] getLocation] x y
        if {abs($x - $want_x) + abs($y - $want_y) > $reach * $dbu || [reaches_port $leaf]} {
          continue
        }
        set drive 1
        regexp {x(\d+)} [[[clock_driver $leaf] getMaster] getName] -> drive
        set added [expr {[dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0}]
        if {$added >= $leaf_most} {
          continue
        }
        set load [expr {([llength [$leaf getITerms]] + 4.0 * $added) / $drive
                        + double(abs($x - $want_x) + abs($y - $want_y)) / (10 * $dbu)}]
        if {$best_load eq "" || $load < $best_load} {
          set best $leaf
          set best_load $load
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    if {[reaches_port $net]} {
      error "eco: no leaf for a new sink near [$net getName] reaches no port register"
    }
    set best $net
  }
  dict incr leaf_added [$best getName]
  return $best
}

# New registers without a gate, bus by bus, get a leaf buffer of their own
# below the least loaded leaf near their siblings, and are placed beside the
# siblings. Sharing the siblings' leaves took lane 0's FLOOR_MIN registers
# to leaves up to 107 um away, and their clock pins to 87 ps of slew at TT.
# Even 3 new sinks within 20 um of a leaf raised its slew at TT from 36.9 to
# 49.8 ps, while one buffer pin leaves the leaf's registers as they were.
set bus_leaf_buffer BUFx12f_ASAP7_75t_SL
set bus_leaves [dict create]
set bus_places [dict create]
foreach register $eco_registers {
  lassign $register name - sibling_name
  set sibling [$block findInst $sibling_name]
  set clock_net [[$sibling findITerm CLK] getNet]
  if {[gate_of $clock_net] eq ""} {
    regsub {\\?\[\d+\\?\][^\]]*$} $name {} bus
    dict lappend bus_places $bus [$sibling getLocation]
    dict set bus_leaves $bus $clock_net
  }
}
set bus_index 0
dict for {bus places} $bus_places {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set centre [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  set leaf [leaf_for [dict get $bus_leaves $bus] $centre]
  set buffer [odb::dbInst_create $block [$db findMaster $bus_leaf_buffer] "eco_leaf_$bus_index"]
  set bus_net [odb::dbNet_create $block "eco_leaf_${bus_index}_clk"]
  $bus_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $bus_net
  touch $leaf
  touch $bus_net
  lappend new_cells $buffer
  lassign [[clock_driver $leaf] getLocation] leaf_x leaf_y
  set spot [list [expr {$leaf_x + ([lindex $centre 0] - $leaf_x) / 4}] [expr {$leaf_y + ([lindex $centre 1] - $leaf_y) / 4}]]
  dict set bus_leaves $bus [list $bus_net $buffer $spot]
  puts $eco_report "leaf $bus [$leaf getName] [llength $places] registers"
  incr bus_index
}

set gate_copies [dict create]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name sibling_name data output
  set sibling [$block findInst $sibling_name]
  set clock_net [[$sibling findITerm CLK] getNet]
  set gate [gate_of $clock_net]
  if {$gate ne ""} {
    set gate_name [$gate getName]
    if {![dict exists $gate_copies $gate_name]} {
      set copy_master [$gate getMaster]
      if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} [$copy_master getName] -> drive vt]} {
        set stronger [$db findMaster ICGx[expr {$drive + 2}]_ASAP7_75t_$clock_gate_flavour]
        if {$stronger ne "NULL"} {
          set copy_master $stronger
        }
      }
      set copy [odb::dbInst_create $block $copy_master "${gate_name}_eco"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        touch [[$gate findITerm $pin] getNet]
      }
      set leaf [[$gate findITerm CLK] getNet]
      if {[reaches_port $leaf]} {
        set leaf [leaf_for $leaf [$gate getLocation]]
      }
      [$copy findITerm CLK] connect $leaf
      puts $eco_report "leaf $gate_name [$leaf getName]"
      touch $leaf
      set copy_net [odb::dbNet_create $block "${gate_name}_eco_gclk"]
      [$copy findITerm GCLK] connect $copy_net
      touch $copy_net
      lappend new_cells $copy
      dict set gate_copies $gate_name $copy_net
    }
    set clock_net [dict get $gate_copies $gate_name]
  } else {
    regsub {\\?\[\d+\\?\][^\]]*$} $name {} bus
    set clock_net [lindex [dict get $bus_leaves $bus] 0]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} [list CLK $clock_net SE [[$sibling findITerm SE] getNet] \
                         D [source_net [lrange $data 1 end]] QN [source_net [lrange $output 1 end]]] {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
  lappend new_registers [list $inst $sibling]
}

# Changed registers take their new data; the old cones are swept below
set old_nets {}
foreach change $eco_data {
  lassign $change name kind source pin
  set data [[$block findInst $name] findITerm D]
  lappend old_nets [$data getNet]
  touch [$data getNet]
  $data disconnect
  set net [source_net [list $kind $source $pin]]
  $data connect $net
  touch $net
}
# A net on a port's path keeps its wire and load where a buffer of release
# 1.0 on it, off every port path, gives the same signal: the split buffer
# on the port register of scan_out[16] moved that arc by 5.4 ps at SS.
proc quiet_copy {net} {
  global port_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $port_nets [$output getName]] && ![llength [$output getBTerms]]} {
      return $output
    }
  }
  return ""
}

# A copied gate that repeats a gate of release 1.0 on a port register's
# output, the same symmetric function on the same nets, is left out and its
# loads take that gate's net. The copy of the AND4 of block_count[7:4] was
# the one new load on scan_out[16]'s register, and its split buffer moved
# that arc by up to 9.9 ps at SS.
proc gate_function {inst} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)(\d)x} [[$inst getMaster] getName] -> kind inputs]} {
    return $kind$inputs
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

set waiting_net [dict create]
dict for {name iterms} $waiting {
  foreach iterm $iterms {
    dict set waiting_net $iterm $name
  }
}
set reused 0
foreach inst $new_cells {
  set function [gate_function $inst]
  if {$function eq "" || [dict exists $start_cells [$inst getName]]} {
    continue
  }
  set sources {}
  set on_port_path 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr inputs
    if {![dict exists $waiting_net $iterm]} {
      break
    }
    set name [dict get $waiting_net $iterm]
    lappend sources $name
    set driver [clock_driver [$block findNet $name]]
    if {[dict exists $port_nets $name] || ($driver ne "" && [dict exists $port_registers [$driver getName]])} {
      set on_port_path 1
    }
  }
  if {!$on_port_path || [llength $sources] != $inputs} {
    continue
  }
  set sources [lsort $sources]
  set twin ""
  foreach iterm [[$block findNet [lindex $sources 0]] getITerms] {
    set other [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [dict exists $start_cells [$other getName]]
        && [gate_function $other] eq $function && [input_nets $other] eq $sources} {
      set twin $other
      break
    }
  }
  if {$twin eq ""} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set twin_output [[$twin findITerm Y] getNet]
  if {[dict exists $port_nets [$twin_output getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[dict exists $waiting_net $iterm]} {
      set name [dict get $waiting_net $iterm]
      dict set waiting $name [lsearch -all -inline -not -exact [dict get $waiting $name] $iterm]
      if {![llength [dict get $waiting $name]]} {
        dict unset waiting $name
      }
    }
  }
  [$inst findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $twin_output
  }
  touch $twin_output
  puts $eco_report "reused [$twin getName] for [$inst getName]"
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
  odb::dbInst_destroy $inst
  dict unset touched_nets [$output getName]
  odb::dbNet_destroy $output
  incr reused
}
eco_log "copied gates that repeat a gate on a port register's output, left out $reused"

set splits 0
set copies 0
dict for {name iterms} $waiting {
  set net [$block findNet $name]
  set driver [clock_driver $net]
  set port_path [expr {[dict exists $port_nets $name] || ($driver ne "" && [dict exists $port_registers [$driver getName]])}]
  if {$port_path} {
    set copy [quiet_copy $net]
    if {$copy ne ""} {
      set net $copy
      set port_path 0
      incr copies
    }
  }
  touch $net
  if {[llength $iterms] >= $split_fanout || $port_path} {
    set buffer [odb::dbInst_create $block [$db findMaster $split_buffer] "eco_split_$splits"]
    set output [odb::dbNet_create $block "eco_split_${splits}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $output
    lappend new_cells $buffer
    set net $output
    incr splits
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
eco_log "cells added [llength $new_cells] ([llength $new_registers] registers, [dict size $gate_copies] clock gates,\
  $splits buffers that split new loads from nets of release 1.0), registers reconnected [llength $eco_data],\
  nets of port paths replaced by a buffer beside them $copies"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

proc output_loads {inst} {
  set loads 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  return [expr {$outputs ? $loads : -1}]
}

set removed {}
set holes {}
set stack $old_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake|TAP|FILLER|DECAP)} $master] || [output_loads $inst] != 0} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other getSigType] ni {SIGNAL}} {
        continue
      }
      $other disconnect
      touch $other_net
      lappend stack $other_net
    }
    lappend removed [$inst getName]
    lappend holes [concat [$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
eco_log "gates swept [llength $removed]"
foreach name $removed {
  puts $eco_report "removed $name"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A new flip-flop goes into its sibling's chain right behind the sibling, or
# right ahead of it where the sibling ends the chain at scan_out. Hold
# buffers and inverter pairs of release 1.0 may stand between two flip-flops
# of a chain: the successor's SI is searched through them, and the new
# flip-flop takes the net at that SI, so that the chain keeps its parity.
proc scan_successor {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

foreach pair $new_registers {
  lassign $pair inst sibling
  set sibling_out [[$sibling findITerm QN] getNet]
  set next [scan_successor $sibling_out]
  set output [[$inst findITerm QN] getNet]
  if {$next ne ""} {
    set between [$next getNet]
    [$inst findITerm SI] connect $between
    $next disconnect
    $next connect $output
    touch $between
  } else {
    set sibling_in [$sibling findITerm SI]
    set previous [$sibling_in getNet]
    [$inst findITerm SI] connect $previous
    $sibling_in disconnect
    $sibling_in connect $output
    touch $previous
  }
  touch $sibling_out
  touch $output
}

# A chain's last net reaches scan_out, maybe through buffers
proc reaches {net port_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] eq [$port_net getName]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Chain list in the form of release 1.0's, traced through the database
set chains [llength [get_ports {scan_in[*]}]]
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clock ""
  while {1} {
    set next [scan_successor $net]
    if {$next eq ""} {
      break
    }
    set flop [$next getInst]
    if {$clock eq ""} {
      set clock [clock_port [[$flop findITerm CLK] getNet]]
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$length > 100000} {
      error "eco: chain $chain loops"
    }
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {![reaches $net $port_net]} {
    error "eco: chain $chain does not end at scan_out\[$chain\]"
  }
  puts $chain_file [format "%-4d %-8s %6d" $chain $clock $length]
}
close $chain_file

# Clock nets and port path nets of release 1.0 that the patch leaves as they
# are are routed first and give way last. The router otherwise moved
# clknet_leaf_15_clk to make way, and laid new and rerouted nets beside the
# unchanged wires of scan_in[21] and scan_out[19] (up to 1.3 fF more).
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched_nets $name] || ![dict exists $start_nets $name]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [dict exists $port_nets $name]} {
    lappend held_nets $name
  }
}
eco_log "nets held in routing [llength $held_nets]"

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------

# Every new cell wants the centre of the start cells that it connects to;
# cells that connect only to new ones take their neighbours' wish after.
set wish [dict create]
foreach pass {1 2 3 4} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start_cells [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
        } elseif {[dict exists $wish $other_inst]} {
          lassign [dict get $wish $other_inst] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set wish $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach pair $new_registers {
  lassign $pair inst sibling
  dict set wish $inst [$sibling getLocation]
}
dict for {gate_name copy_net} $gate_copies {
  set sum_x 0
  set sum_y 0
  set count 0
  set copy ""
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set copy [$iterm getInst]
      continue
    }
    lassign [dict get $wish [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  lassign [[$block findInst $gate_name] getLocation] gate_x gate_y
  dict set wish $copy [list [expr {($gate_x + $sum_x / $count) / 2}] [expr {($gate_y + $sum_y / $count) / 2}]]
}

dict for {bus entry} $bus_leaves {
  lassign $entry - buffer spot
  dict set wish $buffer $spot
}

# Runs of abutting fill cells in each row, binned by place
set fill_pattern {^(FILLER|DECAP)}
set runs {}
set row_fill [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend row_fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set bin_size [expr {10 * $dbu}]
set bins [dict create]
set run_cells [dict create]
set run_index 0
dict for {y cells} $row_fill {
  set run {}
  set run_end ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x width inst
    if {$run ne "" && $x != $run_end} {
      dict set bins [expr {[lindex $run 0 0] / $bin_size}],[expr {$y / $bin_size}] $run_index 1
      dict set run_cells $run_index [list $y $run]
      incr run_index
      set run {}
    }
    lappend run [list $x $width $inst]
    set run_end [expr {$x + $width}]
  }
  if {$run ne ""} {
    dict set bins [expr {[lindex $run 0 0] / $bin_size}],[expr {$y / $bin_size}] $run_index 1
    dict set run_cells $run_index [list $y $run]
    incr run_index
  }
}

# The places of swept gates are runs too, with nothing to remove
foreach hole $holes {
  lassign $hole x y width orient
  dict set bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $run_index 1
  dict set run_cells $run_index [list $y [list [list $x $width "" $orient]]]
  incr run_index
}

# Each new cell ends on the right edge of a fill cell or hole, so that no gap
# is left on its right. Its left edge falls on an edge too, or inside a fill
# cell that then takes the narrower master of the width left, at the same
# origin. A place that leaves a gap to fill costs 5 um of distance, and one
# that fills the place of a swept gate gains as much, since such a place
# has no fill around it to resize.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]
          && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict set fill_masters $flavour [$master getWidth] $master
      }
    }
  }
}

proc narrower_master {inst width} {
  global fill_masters
  if {$inst eq "" || ![regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]
      || ![dict exists $fill_masters $flavour $width]} {
    return ""
  }
  return [dict get $fill_masters $flavour $width]
}

# Best place in a run for a cell of the width: index of the first item
# touched, of the last, the left edge and its cost in distance
proc run_place {run y width want_x want_y} {
  global dbu
  set best ""
  set run_start [lindex $run 0 0]
  set first 0
  for {set last 0} {$last < [llength $run]} {incr last} {
    lassign [lindex $run $last] item_x item_width
    set right [expr {$item_x + $item_width}]
    set left [expr {$right - $width}]
    if {$left < $run_start} {
      continue
    }
    while {[lindex $run $first 0] + [lindex $run $first 1] <= $left} {
      incr first
    }
    lassign [lindex $run $first] first_x - first_inst
    set distance [expr {abs($left - $want_x) + abs($y - $want_y)}]
    if {$left != $first_x && [narrower_master $first_inst [expr {$left - $first_x}]] eq ""} {
      incr distance [expr {5 * $dbu}]
    }
    foreach item [lrange $run $first $last] {
      if {[lindex $item 2] eq "" && [lindex $item 0] >= $left} {
        incr distance [expr {-5 * $dbu}]
        break
      }
    }
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $first $last $left $distance]
    }
  }
  return $best
}

set fill_removed {}
set fill_resized {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_cells] {
  set width [[$inst getMaster] getWidth]
  if {[dict exists $wish $inst]} {
    lassign [dict get $wish $inst] want_x want_y
  } else {
    set core [$block getCoreArea]
    set want_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set want_y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  set best ""
  set best_distance ""
  set found_ring 40
  for {set ring 0} {$ring < 40 && $ring <= $found_ring + 1} {incr ring} {
    set bin_x [expr {$want_x / $bin_size}]
    set bin_y [expr {$want_y / $bin_size}]
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![dict exists $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]} {
          continue
        }
        foreach index [dict keys [dict get $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]] {
          lassign [dict get $run_cells $index] y run
          if {![llength $run]} {
            continue
          }
          set run_width [expr {[lindex $run end 0] + [lindex $run end 1] - [lindex $run 0 0]}]
          if {$run_width < $width} {
            continue
          }
          set place [run_place $run $y $width $want_x $want_y]
          if {$place ne "" && ($best_distance eq "" || [lindex $place 3] < $best_distance)} {
            set best_distance [lindex $place 3]
            set best [concat $index $place]
            set found_ring [expr {min($found_ring, $ring)}]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room in the fill for [$inst getName]"
  }
  lassign $best index first last x
  lassign [dict get $run_cells $index] y run
  set first_item [lindex $run $first]
  set orient [expr {[lindex $first_item 2] eq "" ? [lindex $first_item 3] : [[lindex $first_item 2] getOrient]}]
  set kept [lrange $run 0 [expr {$first - 1}]]
  for {set item $first} {$item <= $last} {incr item} {
    lassign [lindex $run $item] item_x item_width item_inst item_orient
    if {$item == $first && $item_x < $x} {
      set narrower [narrower_master $item_inst [expr {$x - $item_x}]]
      if {$narrower ne ""} {
        $item_inst swapMaster $narrower
        lappend fill_resized [$item_inst getName]
      } elseif {$item_inst ne ""} {
        set item_orient [$item_inst getOrient]
        lappend fill_removed [$item_inst getName]
        odb::dbInst_destroy $item_inst
        set item_inst ""
      }
      lappend kept [list $item_x [expr {$x - $item_x}] $item_inst $item_orient]
    } elseif {$item_inst ne ""} {
      lappend fill_removed [$item_inst getName]
      odb::dbInst_destroy $item_inst
    }
  }
  dict set run_cells $index [list $y $kept]
  set rest [lrange $run [expr {$last + 1}] end]
  if {[llength $rest]} {
    dict set bins [expr {[lindex $rest 0 0] / $bin_size}],[expr {$y / $bin_size}] $run_index 1
    dict set run_cells $run_index [list $y $rest]
    incr run_index
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
eco_log "fill cells resized [llength $fill_resized]"
foreach name $fill_resized {
  puts $eco_report "resized $name"
}
eco_log "fill cells removed [llength $fill_removed]"
foreach name $fill_removed {
  puts $eco_report "fill $name"
}

# Start cells stay where they are: only new cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $filler_cells
global_connect
check_placement

set moved 0
dict for {name location} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    incr moved
  }
}
eco_log "start cells moved $moved"
if {$moved} {
  error "eco: $moved start cells moved in placement"
}
write_db $out_dir/patch_placed.odb

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Nets whose pins changed are routed again. Those of release 1.0 keep their
# wires, which the router trims to the pins left and extends to the new
# ones. Destroyed and routed anew, these 521 nets took other tracks, and the
# unchanged scan wires beside them lost or gained up to 1.2 fF (scan_out[23]
# 5.3 ps faster at SS).
set rerouted {}
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend rerouted $name
  }
}
eco_log "nets rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $eco_report "rerouted $name"
}
global_route -end_incremental -congestion_report_file $out_dir/patch_congestion.rpt
write_db $out_dir/patch_global.odb

set held_file [open $out_dir/held_nets.txt w]
puts $held_file [join $held_nets \n]
close $held_file
set route_drc_file $out_dir/patch_drc.rpt
run_hook eco/route
write_db $out_dir/patch_routed.odb
close $eco_report
