# ============================================================================
# clock_slew.tcl : clock pin slew, skew and insertion at one corner
# ============================================================================

source scripts/read_corner.tcl

set slew_limit      60
set skew_limit      60
set insertion_limit 380
foreach {name variable} {SLEW_LIMIT slew_limit SKEW_LIMIT skew_limit INSERTION_LIMIT insertion_limit} {
  if {[info exists env($name)]} {
    set $variable $env($name)
  }
}

read_db $env(ODB)
read_sdc constraints/zlbp_func.sdc
if {![info exists env(SPEF)] || ![file exists $env(SPEF)]} {
  puts "FAIL no extracted parasitics given in SPEF"
  exit 1
}
read_spef $env(SPEF)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

puts "clock_slew: corner $corner, $env(ODB), SPEF $env(SPEF)"

# ----------------------------------------------------------------------------
# Slew at every clock pin of a register or clock gate
# ----------------------------------------------------------------------------

set slews {}
set unknown 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unknown
    continue
  }
  lappend slews [list [get_full_name $pin] $slew]
}
if {$unknown} {
  fail "$unknown clock pins have no slew"
}
if {![llength $slews]} {
  fail "no clock pin was found"
  puts "clock_slew: $failures failures"
  exit 1
}

set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $slew_limit} {
    incr over
  }
}
lassign [lindex $slews 0] worst_pin worst_slew
puts [format "%-34s %8.1f ps  limit %5.1f  %s" "clock pin slew, worst" $worst_slew $slew_limit \
  [expr {$worst_slew <= $slew_limit ? "pass" : "FAIL"}]]
puts [format "  %s; %d of %d pins over %.1f ps" $worst_pin $over [llength $slews] $slew_limit]
puts "  worst ten:"
foreach entry [lrange $slews 0 9] {
  puts [format "    %-84s %7.1f" {*}$entry]
}
if {$over} {
  fail [format "clock pin slew %.1f ps at %s, %d pins over %.1f ps" $worst_slew $worst_pin $over $slew_limit]
}

# ----------------------------------------------------------------------------
# Skew and insertion of clk
# ----------------------------------------------------------------------------

# Skew is the spread of the rising edge's arrival midway between early and
# late, as the clock report takes it. Insertion is the latest late arrival.
set midway {}
set late {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
    fail "[get_full_name $pin] has no arrival from clk"
    continue
  }
  lappend midway [list [get_full_name $pin] [expr {($min + $max) / 2}]]
  lappend late [list [get_full_name $pin] $max]
}
set midway [lsort -real -index 1 $midway]
set late [lsort -real -index 1 $late]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $midway {lindex $entry 1}]] / double([llength $midway])}]
set skew [expr {[lindex $midway end 1] - [lindex $midway 0 1]}]
set insertion [lindex $late end 1]

puts [format "%-34s %8.1f ps  %d registers" "clk mean arrival" $mean [llength $midway]]
puts [format "%-34s %8.1f ps  limit %4.0f  %s" "clk skew, spread of registers" $skew $skew_limit \
  [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]]
puts [format "  earliest %s %.1f, latest %s %.1f" {*}[lindex $midway 0] {*}[lindex $midway end]]
puts [format "%-34s %8.1f ps  limit %4.0f  %s" "clk insertion, latest late" $insertion $insertion_limit \
  [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]]
puts [format "  %s" [lindex $late end 0]]
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
  fail [format "insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
}

puts ""
if {$failures} {
  puts "clock_slew: $failures failures"
  exit 1
}
puts "clock_slew: pass"
