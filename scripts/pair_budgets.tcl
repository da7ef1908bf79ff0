# ============================================================================
# pair_budgets.tcl : flat slack of zlbp_pair, budgets from the registers
# ============================================================================

# The pair has no register of its own, so sign-off counts its port budgets
# from the clk port. Flat, the macros' registers are visible, and the
# budgets count from their mean arrival, as the specification states them.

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

if {$failures} {
  puts "pair_budgets: $failures failures"
  exit 1
}
puts "pair_budgets: pass"
