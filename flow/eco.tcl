# ============================================================================
# eco.tcl : hold repair on the routed design at the fast corner alone
# ============================================================================

# Sign-off times each corner in a session of its own, and the register that
# it takes as the mean arrival at FF can differ from the one that the
# two-corner sessions of layout found. This stage times FF alone, as
# sign-off does, and mends what is left on the routed database.
set flow_corners {ff}
source flow/setup.tcl
source flow/ports.tcl

read_routing_db $out_dir/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Hold at FF on extracted wires
# ----------------------------------------------------------------------------

# Extraction reaches the timer through a SPEF
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_options
write_spef $out_dir/eco_before.spef
read_spef $out_dir/eco_before.spef
set hold_before [worst_slack -min]
set cells_before [llength [[ord::get_db_block] getInsts]]
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_before.txt

# ----------------------------------------------------------------------------
# Hold cells too slow on the neighbour inputs
# ----------------------------------------------------------------------------

# The repair on extracted wires left the neighbour inputs up to 35 ps of
# hold at FF beyond the route margin, which costs three times that in setup
# at SS, where those inputs have the least room. Each delay cell on such a
# path takes the smallest delay cell that keeps the input's hold at FF
# within the route margin, and its two nets are routed again.
proc trim_input_hold {groups margin} {
  global hold_cells
  set sizes [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
  }}} $hold_cells]
  set trimmed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^([a-z_]+)\[} [$bterm getName] -> group] || $group ni $groups} {
      continue
    }
    set port [get_ports [$bterm getName]]
    foreach gate [lindex [port_cells $bterm] 1] {
      set master [[$gate getMaster] getName]
      set size [lsearch -exact $sizes $master]
      if {$size <= 0} {
        continue
      }
      set name [$gate getName]
      foreach smaller [lrange $sizes 0 [expr {$size - 1}]] {
        replace_cell $name $smaller
        if {[get_property $port slack_min] >= $margin} {
          break
        }
        replace_cell $name $master
      }
      if {[[$gate getMaster] getName] ne $master} {
        dict set trimmed $name [list $master [[$gate getMaster] getName]]
      }
    }
  }
  return $trimmed
}

set trimmed {}
if {[llength $late_hold_groups]} {
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  set trimmed [trim_input_hold $late_hold_groups $route_hold_margin]
  set_dont_use $hold_cells
  foreach name [dict keys $trimmed] {
    set inst [[ord::get_db_block] findInst $name]
    foreach pin {A Y} {
      set wire [[[$inst findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_trim_drc.rpt -verbose 0
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $out_dir/eco_trim_drc.rpt
  if {[file size $out_dir/eco_trim_drc.rpt] > 0} {
    error "eco: the router reports violations after the trim, see eco_trim_drc.rpt"
  }
  write_db $out_dir/eco_trim.odb
  extract_parasitics {*}$extract_options
  write_spef $out_dir/eco_trim.spef
  read_spef $out_dir/eco_trim.spef
}
set report [open $out_dir/eco_trim.txt w]
dict for {name change} $trimmed {
  puts $report "$name [lindex $change 0] -> [lindex $change 1]"
}
puts $report "trimmed [dict size $trimmed]"
close $report
set hold_trimmed [worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make way for the delay cells and are placed again after. With
# nothing to mend the routed database passes on unchanged, since extraction
# drops the router's patches from the one in memory.
set mended 0
if {$hold_trimmed >= $eco_hold_margin && [dict size $trimmed] == 0} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  file mtime $out_dir/eco.odb [clock seconds]
} elseif {$hold_trimmed >= $eco_hold_margin} {
  file copy -force $out_dir/eco_trim.odb $out_dir/eco.odb
} else {
  remove_fillers
  repair_routed 0 $eco_hold_margin $out_dir/eco_drc.rpt
  if {[file size $out_dir/eco_drc.rpt] > 0} {
    error "eco: the router reports violations after the repair, see eco_drc.rpt"
  }
  write_db $out_dir/eco.odb
  set mended 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {$mended} {
  extract_parasitics {*}$extract_options
  write_spef $out_dir/eco_after.spef
  read_spef $out_dir/eco_after.spef
}
set report [open $out_dir/eco_timing.txt w]
puts $report "ff hold wns before [format %.2f $hold_before]"
puts $report "ff hold wns after the trim [format %.2f $hold_trimmed], [dict size $trimmed] delay cells made smaller"
puts $report "ff hold wns after [format %.2f [worst_slack -min]]"
puts $report "ff setup wns after [format %.2f [worst_slack -max]]"
puts $report "cells added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
puts $report "repaired $mended"
close $report
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_after.txt
