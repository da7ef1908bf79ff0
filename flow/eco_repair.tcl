# ============================================================================
# eco_repair.tcl : timing repair of the new cones alone, fill and checks
# ============================================================================

set flow_corners {ss tt ff}
source flow/setup.tcl

read_routing_db $out_dir/patch_routed.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_thread_count $env(THREADS)

set block [ord::get_db_block]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]

# ----------------------------------------------------------------------------
# Cells and nets held
# ----------------------------------------------------------------------------

# Cells of release 1.0 are held in place and size, and so are the nets that
# they drive: the port registers, port buffers and every clock branch with
# them. Repair can then only size and buffer the patch's own cells and nets,
# and buffer the nets of release 1.0 that the patch loads, so that the new
# loads can be split from the old ones. Clock and scan enable nets stay held
# however they are loaded.
set start_cells [dict create]
set start_file [open $env(START_DEF)]
set in_components 0
while {[gets $start_file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set start_cells [string map {\\ {}} $name] 1
  }
}
close $start_file

proc start_cell {inst} {
  global start_cells
  return [dict exists $start_cells [string map {\\ {}} [$inst getName]]]
}

set fill_pattern {^(FILLER|DECAP)}
set held 0
set new_cells {}
foreach inst [$block getInsts] {
  if {![start_cell $inst]} {
    lappend new_cells $inst
    continue
  }
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  incr held
}
set loaded 0
foreach net [$block getNets] {
  set keep 1
  set tree 0
  foreach iterm [$net getITerms] {
    if {![start_cell [$iterm getInst]]} {
      set keep 0
    }
    if {[[$iterm getMTerm] getName] in {CLK GCLK SE}} {
      set tree 1
    }
  }
  if {$tree} {
    set keep 1
  }
  if {$keep} {
    $net setDoNotTouch 1
  } else {
    incr loaded
  }
}
puts "eco: [llength $new_cells] cells of the patch, $held start cells held, $loaded nets free"

# ----------------------------------------------------------------------------
# Ends of the new cones
# ----------------------------------------------------------------------------

set ends {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] in {D SI}} {
        lappend ends "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set ends [lsort -unique $ends]

proc write_slack {stage} {
  global out_dir ends flow_corners
  set report [open $out_dir/${stage}_timing.txt w]
  puts_corner_slack $report {wns tns}
  foreach corner $flow_corners {
    foreach {check min_max} {setup max hold min} {
      set worst {}
      foreach pin [get_pins $ends] {
        set path [find_timing_paths -to $pin -path_delay $min_max -corner $corner]
        if {[llength $path]} {
          lappend worst [get_property [lindex $path 0] slack]
        }
      }
      set worst [lindex [lsort -real $worst] 0]
      puts $report "$corner $check new_ends [format %.2f $worst]"
    }
  }
  close $report
}

# Extraction reaches the timer through a SPEF
extract_parasitics {*}$extract_options
write_spef $out_dir/repair_before.spef
read_spef $out_dir/repair_before.spef
write_slack repair_before
puts "eco: [llength $ends] ends of the new cones"

# ----------------------------------------------------------------------------
# Repair, fill and checks
# ----------------------------------------------------------------------------

# The patch stage's held nets go first in the repair's routing too
set held_nets {}
set held_file [open $out_dir/held_nets.txt]
foreach name [split [string trim [read $held_file]] \n] {
  if {[$block findNet $name] ne "NULL"} {
    lappend held_nets $name
  }
}
close $held_file

set repair_setup_margin $route_setup_margin
set repair_hold_margin $route_hold_margin
unset_dont_use $hold_cells
run_hook eco/repair
set_dont_use $hold_cells
filler_placement -prefix ECO_FILL_ $filler_cells

# ----------------------------------------------------------------------------
# Fill of the gaps
# ----------------------------------------------------------------------------

# Each gap that new fill closes is filled anew: the fill cell of release 1.0
# on its left takes a wider master at the same origin where that closes the
# gap, and the rest takes the fewest new fill cells. A fill cell resized so
# counts as neither moved nor added.
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]
          && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict set fill_masters $flavour [expr {[$master getWidth] / $site_width}] $master
      }
    }
  }
}

proc fewest_cells {sites widths} {
  set best [list {}]
  for {set total 1} {$total <= $sites} {incr total} {
    set pick ""
    foreach width $widths {
      if {$width <= $total && [lindex $best [expr {$total - $width}]] ne "x"} {
        set cells [concat [lindex $best [expr {$total - $width}]] $width]
        if {$pick eq "" || [llength $cells] < [llength $pick]} {
          set pick $cells
        }
      }
    }
    lappend best [expr {$pick eq "" ? "x" : $pick}]
  }
  return [lindex $best $sites]
}

set new_fill [dict create]
set start_fill_ends [dict create]
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[start_cell $inst]} {
    dict set start_fill_ends $y,[expr {$x + [[$inst getMaster] getWidth]}] $inst
  } else {
    dict lappend new_fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}

set fill_before 0
set fill_after 0
set fill_resized 0
set refill_index 0
dict for {y cells} $new_fill {
  set gaps {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x width inst
    if {[llength $gaps] && [lindex $gaps end 1] == $x} {
      lset gaps end 1 [expr {$x + $width}]
    } else {
      regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
      lappend gaps [list $x [expr {$x + $width}] [$inst getOrient] $flavour]
    }
    incr fill_before
    odb::dbInst_destroy $inst
  }
  foreach gap $gaps {
    lassign $gap start end orient flavour
    set sites [expr {($end - $start) / $site_width}]
    set left ""
    if {[dict exists $start_fill_ends $y,$start]} {
      set left [dict get $start_fill_ends $y,$start]
    }
    set widths [lsort -integer [dict keys [dict get $fill_masters $flavour]]]
    set cells [fewest_cells $sites $widths]
    if {$left ne ""} {
      regexp {_ASAP7_75t_(\w+)$} [[$left getMaster] getName] -> left_flavour
      set left_sites [expr {[[$left getMaster] getWidth] / $site_width}]
      foreach width [dict keys [dict get $fill_masters $left_flavour]] {
        set rest [expr {$left_sites + $sites - $width}]
        if {$width <= $left_sites || $rest < 0} {
          continue
        }
        set rest_cells [fewest_cells $rest $widths]
        if {$rest_cells ne "x" && [llength $rest_cells] < [llength $cells]} {
          set cells $rest_cells
          set grow $width
        }
      }
      if {[info exists grow]} {
        $left swapMaster [dict get $fill_masters $left_flavour $grow]
        dict unset start_fill_ends $y,$start
        set start [expr {$start + ($grow - $left_sites) * $site_width}]
        incr fill_resized
        unset grow
      }
    }
    if {$cells eq "x"} {
      error "eco: no fill fits the gap of $sites sites at $start $y"
    }
    foreach width [lsort -integer -decreasing $cells] {
      set inst [odb::dbInst_create $block [dict get $fill_masters $flavour $width] ECO_REFILL_$refill_index]
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus PLACED
      incr start [expr {$width * $site_width}]
      incr refill_index
      incr fill_after
    }
  }
}
puts "eco: new fill cells $fill_before before the refill, $fill_after after, with $fill_resized fill cells of release 1.0 resized"

global_connect
check_placement
detailed_route -check_only -output_drc $out_dir/repair_drc.rpt
if {[file size $out_dir/repair_drc.rpt] > 0} {
  error "eco: the router reports violations after the repair, see repair_drc.rpt"
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [start_cell $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# Saved ahead of extraction, which drops the router's patches. The final
# stage of release 1.0 reads it under this name.
write_db $out_dir/eco.odb

extract_parasitics {*}$extract_options
write_spef $out_dir/repair_after.spef
read_spef $out_dir/repair_after.spef
write_slack repair_after
report_checks -path_delay max -group_path_count 5 -corner ss > $out_dir/repair_setup.txt
report_checks -path_delay min -group_path_count 5 -corner ff > $out_dir/repair_hold.txt
