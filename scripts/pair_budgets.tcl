# ============================================================================
# pair_budgets.tcl : flat slack of zlbp_pair, budgets from the registers
# ============================================================================

# Flat, the macros' registers are visible, and the port budgets count from
# their mean arrival, as the specification states them. On the macros'
# timing views, as sign-off times the pair, the constraints take that
# arrival from the clock pins and the arrival that the macro's clock report
# recorded, which the figures below check.

set pair_view flat
set ::clock_tree_built 1
source scripts/read_pair.tcl

# ----------------------------------------------------------------------------
# Port paths and the abutment
# ----------------------------------------------------------------------------

# The worst path of each path group comes back, so the least of them counts
proc path_slack {check args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failures 0
foreach {check kind} {max setup min hold} {
  set worst_in [path_slack $check -from [all_inputs]]
  set worst_out [path_slack $check -to [all_outputs]]
  set worst_abutment [path_slack $check -through [get_pins {u_west/nbre_out* u_east/nbrw_out*}]]
  foreach {name slack} [list inputs $worst_in outputs $worst_out abutment $worst_abutment] {
    if {$slack eq "" || ![string is double -strict $slack]} {
      puts "FAIL $kind $name: no slack was found"
      incr failures
      continue
    }
    set verdict pass
    if {$slack < 0} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-6s %-9s %9.2f ps  %s" $kind $name $slack $verdict]
  }
}
report_checks -path_delay max -from [all_inputs] -group_path_count 1 > $env(OUT_DIR)/budgets_setup_in_$corner.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 1 > $env(OUT_DIR)/budgets_setup_out_$corner.txt
report_checks -path_delay min -from [all_inputs] -group_path_count 1 > $env(OUT_DIR)/budgets_hold_in_$corner.txt
report_checks -path_delay min -to [all_outputs] -group_path_count 1 > $env(OUT_DIR)/budgets_hold_out_$corner.txt

# ----------------------------------------------------------------------------
# Register arrival
# ----------------------------------------------------------------------------

# Mean early and late arrival at the registers of both macros, SRAMs and
# clock gates aside, against which the latency of the constraints' virtual
# clocks on the timing views can be held
foreach clock {clk cfg_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^(fakeram|fakeregfile|ICG)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    puts "FAIL no register is clocked by $clock"
    incr failures
    continue
  }
  puts [format "arrival %-8s %6d registers, mean early %7.2f ps, mean late %7.2f ps" $clock [llength $early] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

if {$failures} {
  puts "pair_budgets: $failures failures"
  exit 1
}
puts "pair_budgets: pass"
