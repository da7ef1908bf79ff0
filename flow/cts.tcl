# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl

read_db $out_dir/place.odb
read_sdc constraints/zlbp_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform takes clock wires at 51 ohm/um, while M5 has about 19
set_wire_rc -clock -layer $clock_wire_layer

# Every register lies behind the lane gate and most behind a unit gate as
# well, so two gates sit in series on the clock path. Synthesis gives them the
# RVT cell, and they take the fastest flavour to keep the insertion delay
# within its limit.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]*_ASAP7_75t_)R$} $master -> stem]} {
    $inst swapMaster [$db findMaster ${stem}$clock_gate_flavour]
  }
}

clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their registers
# ----------------------------------------------------------------------------

# Each SRAM clock pin has a gate of its own. Moving the gate's clock input up
# the tree clocks the SRAM early, which pays the macros' hold time and gives
# the read path the same time more. Two levels up reached the root net of a
# lane, which then ran the whole die's height with a slew of 213 ps and
# spread the lane's registers over 80 ps, so the gates move one level.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set advanced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [clock_driver [$iterm getNet]]
    if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      continue
    }
    set gate_clock [[$gate getInst] findITerm CLK]
    set upper_net [$gate_clock getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
      set buffer [clock_driver $upper_net]
      if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        break
      }
      set upper_net [[[$buffer getInst] findITerm A] getNet]
    }
    if {$upper_net ne [$gate_clock getNet]} {
      $gate_clock disconnect
      $gate_clock connect $upper_net
      incr advanced
    }
  }
}
puts "cts: $advanced SRAM clock gates moved up the tree by $sram_clock_levels levels"
write_db $out_dir/cts_tree.odb

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/zlbp_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $out_dir/cts_skew_tree.txt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

if {[info exists env(PNR_HOOKS)] && [file exists $env(PNR_HOOKS)/place_repair.tcl]} {
  source $env(PNR_HOOKS)/place_repair.tcl
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold needs the platform's delay cells, which the general list leaves out
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set_dont_use $hold_cells
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $out_dir/cts_timing.txt w]
foreach corner $flow_corners {
  puts $report "$corner setup wns [worst_slack -max -corner $corner]"
  puts $report "$corner setup tns [total_negative_slack -max -corner $corner]"
  puts $report "$corner hold wns [worst_slack -min -corner $corner]"
  puts $report "$corner hold tns [total_negative_slack -min -corner $corner]"
}
close $report
report_clock_skew > $out_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -corner ss > $out_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -corner ff > $out_dir/cts_hold.txt
report_design_area

write_db $out_dir/cts.odb
