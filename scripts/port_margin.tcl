# ============================================================================
# port_margin.tcl : setup and hold slack of each port group
# ============================================================================

source flow/settings.tcl
source scripts/read_corner.tcl

# The slack of each group is the margin that the macro leaves to the level
# above for its port buffers and edge wire. Whether that margin serves is
# judged where those are, in flat timing of the pair (pair_budgets.tcl); here
# every group must meet its budget, and MARGIN can ask for more.
set margin 0
if {[info exists env(MARGIN)]} {
  set margin $env(MARGIN)
}
if {![string is double -strict $margin]} {
  puts "FAIL the setup margin asked, '$margin', is no number"
  exit 1
}

read_db $env(ODB)
set ::clock_tree_built 1
read_spef $env(SPEF)
read_sdc constraints/zlbp_func.sdc
set_propagated_clock [all_clocks]

set groups {
  adc_i in adc_q in adc_start in adc_steer in nbrw_in in nbre_in in ring_in in
  nbrw_out out nbre_out out pt_valid out pt_data out ring_out out
}

set failures 0
puts "port_margin: corner $corner, $env(ODB), $env(SPEF), setup asked $margin ps"
puts [format "%-12s %4s %6s %12s %12s" group side ports "setup (ps)" "hold (ps)"]
foreach {group side} $groups {
  set setup ""
  set hold ""
  set ports [get_ports "${group}\\\[*\\\]"]
  foreach port $ports {
    foreach {variable property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "FAIL [get_full_name $port] has no $variable slack"
        incr failures
        continue
      }
      if {[set $variable] eq "" || $slack < [set $variable]} {
        set $variable $slack
      }
    }
  }
  if {![llength $ports] || $setup eq "" || $hold eq ""} {
    puts "FAIL $group: no timed port"
    incr failures
    continue
  }
  set verdict ""
  if {$setup < $margin} {
    set verdict "  FAIL setup under $margin"
    incr failures
  }
  if {$hold < 0} {
    append verdict "  FAIL hold"
    incr failures
  }
  puts [format "%-12s %4s %6d %12.1f %12.1f%s" $group $side [llength $ports] $setup $hold $verdict]
}

if {$failures} {
  puts "port_margin: $failures failures"
  exit 1
}
puts "port_margin: pass"
