# ============================================================================
# clock_report.tcl : insertion, skew and port registers at one corner
# ============================================================================

source scripts/read_corner.tcl

set insertion_limit 380
set skew_limit      60
foreach {name variable} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit} {
  if {[info exists env($name)]} {
    set $variable $env($name)
  }
}

read_db $env(ODB)
set sdc constraints/zlbp_func.sdc
if {[info exists env(SDC)]} {
  set sdc $env(SDC)
}
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  read_spef $env(SPEF)
  set parasitics "SPEF $env(SPEF)"
} else {
  source $platform/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

puts "clock_report: corner $corner, $env(ODB), parasitics $parasitics"

# ----------------------------------------------------------------------------
# Latency of every register
# ----------------------------------------------------------------------------

# Latency is the arrival of the rising edge at the clock pin. Midway between
# early and late it is free of derates, and the mean, spread and offsets
# below use it, as the port budgets do. The limit on insertion takes the late
# arrival.
set clocks {clk cfg_clk}
set latency [dict create]
set register_clock [dict create]
set arrivals [dict create]
foreach clock $clocks {
  set early {}
  set late {}
  set sram_pins {}
  set gates 0
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
      incr unclocked
      continue
    }
    if {[$master isBlock]} {
      lappend sram_pins [get_full_name $pin] [expr {($min + $max) / 2}]
      continue
    }
    dict set latency $clock $name [expr {($min + $max) / 2}]
    dict set register_clock $name $clock
    lappend early $min
    lappend late $max
  }
  puts [format "registers on %s: %d, SRAM clock pins: %d, clock gates left out: %d" $clock \
    [llength $early] [expr {[llength $sram_pins] / 2}] $gates]
  if {$unclocked} {
    fail "$unclocked register clock pins have no arrival from $clock"
  }
  if {![llength $early]} {
    fail "no register is clocked by $clock"
    continue
  }
  dict set arrivals $clock early [stats $early]
  dict set arrivals $clock midway [stats [dict values [dict get $latency $clock]]]
  dict set arrivals $clock late [stats $late]
  dict set arrivals $clock sram $sram_pins
}

# A register that no clock reaches is missing from the counts above, for
# example behind a clock gate whose Liberty was not read
set clocked {}
foreach pin [all_registers -clock $clocks -edge_triggered -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set stray {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend stray [get_full_name $pin]
  }
}
if {[llength $stray]} {
  fail "[llength $stray] register clock pins are reached by no clock, [lindex $stray 0] among them"
}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    puts "clock_report: $failures failures"
    exit 1
  }
}

puts ""
puts [format "%-22s %9s %9s %9s %9s" "insertion (ps)" earliest mean latest spread]
foreach clock $clocks {
  foreach kind {early midway late} {
    lassign [dict get $arrivals $clock $kind] low mean high
    puts [format "%-8s %-13s %9.1f %9.1f %9.1f %9.1f" $clock $kind $low $mean $high [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The limits bind the core clock. The ring clock is reported beside it.
lassign [dict get $arrivals clk midway] mid_min - mid_max
set late_max [lindex [dict get $arrivals clk late] 2]
set skew [expr {$mid_max - $mid_min}]

puts ""
puts [format "%-34s %8.1f ps  limit %4.0f  %s" "clk insertion, latest late" $late_max $insertion_limit \
  [expr {$late_max <= $insertion_limit ? "pass" : "FAIL"}]]
puts [format "%-34s %8.1f ps  limit %4.0f  %s" "clk skew, spread of registers" $skew $skew_limit \
  [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]]
if {$late_max > $insertion_limit} {
  fail [format "insertion delay %.1f ps over %.0f ps" $late_max $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
lassign [dict get $arrivals cfg_clk midway] ring_min - ring_max
puts [format "%-34s %8.1f ps  no limit" "cfg_clk insertion, latest late" [lindex [dict get $arrivals cfg_clk late] 2]]
puts [format "%-34s %8.1f ps  no limit" "cfg_clk skew, spread of registers" [expr {$ring_max - $ring_min}]]
foreach clock $clocks {
  with_output_to_variable skew_text {report_clock_skew -clock $clock -digits 2}
  if {![regexp {(-?[0-9.]+)\s+setup skew} $skew_text -> tool_skew]} {
    fail "report_clock_skew gave no setup skew for $clock"
    set tool_skew NaN
  }
  puts [format "%-34s %8s ps  with uncertainty, derates and CRPR" "$clock skew, report_clock_skew" $tool_skew]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

foreach clock $clocks {
  set mean [lindex [dict get $arrivals $clock midway] 1]
  set offsets {}
  puts ""
  puts "SRAM clock pins on $clock against the register mean (ps)"
  foreach {name arrival} [dict get $arrivals $clock sram] {
    puts [format "  %-84s %+8.1f" $name [expr {$arrival - $mean}]]
    lappend offsets [expr {$arrival - $mean}]
  }
  if {[llength $offsets]} {
    lassign [stats $offsets] low average high
    puts [format "  %d pins, earliest %+.1f, mean %+.1f, latest %+.1f" [llength $offsets] $low $average $high]
  } else {
    puts "  none"
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers behind a port are the ends of its paths: for an input the
# registers that capture it, for an output those that launch it. Each group
# must find registers on the clocks listed, and only there.
set port_groups {
  adc_i     input  clk
  adc_q     input  clk
  adc_start input  clk
  adc_steer input  clk
  nbrw_in   input  clk
  nbre_in   input  clk
  ring_in   input  cfg_clk
  scan_in   input  {clk cfg_clk}
  nbrw_out  output clk
  nbre_out  output clk
  pt_valid  output clk
  pt_data   output clk
  ring_out  output cfg_clk
  scan_out  output {clk cfg_clk}
}

set group_offsets [dict create]
foreach {group direction group_clocks} $port_groups {
  set ports [get_ports -quiet "$group\[*\]"]
  set orphans 0
  set found [dict create]
  set reached [dict create]
  foreach port $ports {
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
      set ends [get_fanin -to $port -flat -startpoints_only]
    }
    set port_clocks {}
    foreach pin $ends {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $register_clock $name]} {
        set clock [dict get $register_clock $name]
        dict set found $clock $name 1
        if {$clock ni $port_clocks} {
          lappend port_clocks $clock
          dict incr reached $clock
        }
      }
    }
    if {![llength $port_clocks]} {
      incr orphans
    }
  }
  if {![llength $ports]} {
    fail "no port of group $group was found"
    continue
  }
  if {$orphans} {
    fail "$orphans of [llength $ports] ports of $group reach no register"
  }
  foreach clock [dict keys $found] {
    if {$clock ni $group_clocks} {
      fail "$group has [dict size [dict get $found $clock]] registers on $clock, expected on $group_clocks only"
    }
  }
  foreach clock $group_clocks {
    if {![dict exists $found $clock]} {
      fail "$group has no register on $clock"
      continue
    }
    set mean [lindex [dict get $arrivals $clock midway] 1]
    set offsets [lmap name [dict keys [dict get $found $clock]] {
      expr {[dict get $latency $clock $name] - $mean}
    }]
    dict set group_offsets $group $clock [list [dict get $reached $clock] $offsets]
  }
}

puts ""
puts [format "%-30s %-8s %6s %9s %9s %9s" "port registers (ps)" clock ports registers "min-mean" "max-mean"]
dict for {group by_clock} $group_offsets {
  dict for {clock entry} $by_clock {
    lassign $entry ports offsets
    lassign [stats $offsets] low - high
    puts [format "  %-28s %-8s %6d %9d %+9.1f %+9.1f" $group $clock $ports [llength $offsets] $low $high]
  }
}

set inputs {}
set outputs {}
foreach group {nbrw_in nbre_in} {
  if {[dict exists $group_offsets $group clk]} {
    lappend inputs {*}[lindex [dict get $group_offsets $group clk] 1]
  }
}
foreach group {nbrw_out nbre_out} {
  if {[dict exists $group_offsets $group clk]} {
    lappend outputs {*}[lindex [dict get $group_offsets $group clk] 1]
  }
}
if {[llength $inputs] && [llength $outputs]} {
  puts [format "  latest west and east input register less earliest output register: %+.1f ps" \
    [expr {[tcl::mathfunc::max {*}$inputs] - [tcl::mathfunc::min {*}$outputs]}]]
}

# ----------------------------------------------------------------------------
# Register arrival for the level above
# ----------------------------------------------------------------------------

# The pair's constraints count its port budgets from this mean early and
# late arrival, since the macro's timing views hide its registers
if {[info exists env(CLOCK_FILE)] && $env(CLOCK_FILE) ne ""} {
  set odb_sum [lindex [exec sha256sum $env(ODB)] 0]
  set output [open $env(CLOCK_FILE).part w]
  puts $output "# [string repeat = 76]"
  puts $output "# [file tail $env(CLOCK_FILE)] : register arrival inside zlbp at [string toupper $corner]"
  puts $output "# [string repeat = 76]"
  puts $output ""
  puts $output "# Generated by scripts/clock_report.tcl, not edited by hand, from"
  puts $output "# $env(ODB) (sha256 $odb_sum)"
  puts $output "# with $parasitics"
  puts $output ""
  puts $output "# Mean arrival at the registers' clock pins, in ps after the edge at the clock port"
  foreach clock $clocks {
    puts $output [format "dict set zlbp_register_arrival %-8s {early %.1f mean %.1f late %.1f}" $clock \
      [lindex [dict get $arrivals $clock early] 1] [lindex [dict get $arrivals $clock midway] 1] \
      [lindex [dict get $arrivals $clock late] 1]]
  }
  close $output
  file rename -force $env(CLOCK_FILE).part $env(CLOCK_FILE)
  puts ""
  puts "register arrival written to $env(CLOCK_FILE)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: pass"
