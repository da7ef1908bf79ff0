# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ============================================================================

set flow_corners {ss ff}
source flow/setup.tcl
source flow/ports.tcl

read_db $out_dir/place.odb
read_flow_constraints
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

# ----------------------------------------------------------------------------
# Port registers on their own branches
# ----------------------------------------------------------------------------

# Budgets at the ports count from the mean clock arrival. An input register
# clocked at the mean misses hold by about the derate on the whole insertion
# delay, and an output register clocked before it needs delay cells for the
# outputs' hold, which then cost setup at the level above. Every run of input
# registers along an edge therefore moves to a strong buffer of its own on the
# net one level up its branch, which passes the slower leaf buffer by, and
# every run of neighbour output registers to a buffer of its own below its
# leaf. The point records have no hold budget past the clock, so their
# registers stay where the tree put them. Taken straight onto the upper net,
# the ADC registers came 38 ps ahead of the mean at SS, and the skew over all
# registers then grew past its limit.
proc leaf_nets {flops} {
  set leaves {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  return $leaves
}

# Each run of at most port_clock_fanout registers, in order along the edge,
# moves to a new buffer driven by net
set port_branches {}
proc hang_runs {net flops buffer_cell} {
  global port_clock_fanout port_branches
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set flops [lsort -command {apply {{a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    expr {[lindex $pa 0] + [lindex $pa 1] - [lindex $pb 0] - [lindex $pb 1]}
  }}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $port_clock_fanout} {
    set run [lrange $flops $first [expr {$first + $port_clock_fanout - 1}]]
    set name port_clock_[llength $port_branches]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach inst $run {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $branch
    }
    $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    lappend port_branches $buffer
  }
}

set port_inputs 0
set port_leaves 0
dict for {leaf flops} [leaf_nets [group_flops $port_input_groups]] {
  set buffer [clock_driver [$block findNet $leaf]]
  if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    puts "cts: port registers on $leaf stay there, since no buffer drives it"
    continue
  }
  hang_runs [[[$buffer getInst] findITerm A] getNet] $flops $port_input_clock_buffer
  incr port_inputs [llength $flops]
  incr port_leaves
}
set port_outputs 0
dict for {leaf flops} [leaf_nets [group_flops $port_output_groups]] {
  hang_runs [$block findNet $leaf] $flops $port_output_clock_buffer
  incr port_outputs [llength $flops]
}
puts "cts: $port_inputs input port registers from $port_leaves leaves one level up and $port_outputs output port registers below their leaves, on [llength $port_branches] new buffers"

write_db $out_dir/cts_tree.odb

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------

proc midway {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set reference [lindex [at_mean_arrival clk] end]
set report [open $out_dir/cts_ports.txt w]
puts $report "estimated at placement, against [get_full_name $reference]"
puts $report [format "%-10s %6s %9s %9s %9s %9s" group count "ss min" "ss max" "ff min" "ff max"]
foreach group [concat $port_input_groups $port_output_groups] {
  set offsets {ss {} ff {}}
  foreach inst [group_flops $group] {
    set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\] $ \\$} [$inst getName]]] -filter "name == CLK"]
    foreach scene {ss ff} {
      dict lappend offsets $scene [expr {[midway $pin $scene] - [midway $reference $scene]}]
    }
  }
  set ss [lsort -real [dict get $offsets ss]]
  set ff [lsort -real [dict get $offsets ff]]
  if {![llength $ss]} {
    puts $report [format "%-10s %6d" $group 0]
    continue
  }
  puts $report [format "%-10s %6d %+9.1f %+9.1f %+9.1f %+9.1f" $group [llength $ss] \
    [lindex $ss 0] [lindex $ss end] [lindex $ff 0] [lindex $ff end]]
}
close $report

# The mean that the budgets count from moved with the branches
read_flow_constraints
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

# Hold needs the platform's delay cells, which the general list leaves out.
# Placement's estimate of the tree misjudged port and scan paths by up to
# 40 ps, and the cells then put in stayed through routing, so this repair
# takes only the clear misses and the routes' estimate decides the rest.
# The neighbour inputs have the least setup room of all inputs, and cells
# put in here left them 20 ps of hold too much at FF and 35 ps of setup
# too little at SS after routing, so their hold is left to the repair on
# extracted wires.
unset_dont_use $hold_cells
estimate_parasitics -placement
hold_repair_skips $late_hold_groups 1
repair_timing -hold -hold_margin $cts_hold_margin
hold_repair_skips $late_hold_groups 0
detailed_placement
set_dont_use $hold_cells
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_reports cts
report_design_area

write_db $out_dir/cts.odb
