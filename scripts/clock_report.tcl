# ============================================================================
# clock_report.tcl : clk insertion delay and skew at one corner
# ============================================================================

source flow/settings.tcl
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

# ----------------------------------------------------------------------------
# Latency of every clk register
# ----------------------------------------------------------------------------

# Latency is the arrival of the rising edge at the clock pin. Midway between
# early and late it is free of derates, and the mean, spread and offsets
# below use it, as the port budgets do. The limit on insertion takes the late
# arrival.
set latency [dict create]
set early {}
set late {}
set sram_pins {}
set gates 0
set unclocked 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set master [$inst getMaster]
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
  dict set latency [$inst getName] [expr {($min + $max) / 2}]
  lappend early $min
  lappend late $max
}

set registers [dict size $latency]
puts "clock_report: corner $corner, $env(ODB), parasitics $parasitics"
puts "registers on clk: $registers, SRAM clock pins: [expr {[llength $sram_pins] / 2}], clock gates left out: $gates"
if {$unclocked} {
  fail "$unclocked register clock pins have no arrival from clk"
}

# A register that no clock reaches is missing from the count above, for
# example behind a clock gate whose Liberty was not read
set clocked {}
foreach pin [all_registers -clock {clk cfg_clk} -edge_triggered -clock_pins] {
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
if {$registers == 0} {
  fail "no register is clocked by clk"
  puts "clock_report: $failures failures"
  exit 1
}

lassign [stats $early] early_min early_mean early_max
lassign [stats [dict values $latency]] mid_min mean mid_max
lassign [stats $late] late_min late_mean late_max

puts ""
puts [format "%-22s %9s %9s %9s" "insertion (ps)" min mean max]
puts [format "%-22s %9.1f %9.1f %9.1f" early $early_min $early_mean $early_max]
puts [format "%-22s %9.1f %9.1f %9.1f" midway $mid_min $mean $mid_max]
puts [format "%-22s %9.1f %9.1f %9.1f" late $late_min $late_mean $late_max]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set skew [expr {$mid_max - $mid_min}]
with_output_to_variable skew_text {report_clock_skew -clock clk -digits 2}
if {![regexp {(-?[0-9.]+)\s+setup skew} $skew_text -> tool_skew]} {
  fail "report_clock_skew gave no setup skew for clk"
  set tool_skew NaN
}

puts ""
puts [format "%-30s %8.1f ps  limit %4.0f  %s" "insertion, latest late" $late_max $insertion_limit \
  [expr {$late_max <= $insertion_limit ? "pass" : "FAIL"}]]
puts [format "%-30s %8.1f ps  limit %4.0f  %s" "skew, spread of registers" $skew $skew_limit \
  [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]]
puts [format "%-30s %8s ps  with uncertainty, derates and CRPR" "skew, report_clock_skew" $tool_skew]
if {$late_max > $insertion_limit} {
  fail [format "insertion delay %.1f ps over %.0f ps" $late_max $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

puts ""
puts "SRAM clock pins against the register mean (ps)"
foreach {name arrival} $sram_pins {
  puts [format "  %-84s %+8.1f" $name [expr {$arrival - $mean}]]
}

# ----------------------------------------------------------------------------
# West and east port registers
# ----------------------------------------------------------------------------

# The register behind a port, through buffers, delay cells and inverters
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  for {set index 0} {$index < [llength $nets] && $index < 50} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne [expr {$input ? "INPUT" : "OUTPUT"}]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set groups {}
foreach port {nbrw_in nbre_in nbrw_out nbre_out} {
  set offsets {}
  set orphans 0
  foreach bterm [$block getBTerms] {
    if {![string match "$port\\\[*" [$bterm getName]]} {
      continue
    }
    set found [port_registers $bterm]
    if {![llength $found]} {
      incr orphans
    }
    foreach name $found {
      if {[dict exists $latency $name]} {
        lappend offsets [expr {[dict get $latency $name] - $mean}]
      } else {
        incr orphans
      }
    }
  }
  if {$orphans} {
    fail "$orphans bits of $port have no clk register behind buffers"
  }
  dict set groups $port $offsets
}

puts ""
puts [format "%-30s %6s %9s %9s" "port registers (ps)" count "min-mean" "max-mean"]
foreach {port offsets} $groups {
  if {[llength $offsets]} {
    lassign [stats $offsets] low - high
    puts [format "  %-28s %6d %+9.1f %+9.1f" $port [llength $offsets] $low $high]
  }
}
set inputs [concat [dict get $groups nbrw_in] [dict get $groups nbre_in]]
set outputs [concat [dict get $groups nbrw_out] [dict get $groups nbre_out]]
if {[llength $inputs] && [llength $outputs]} {
  set all [stats [concat $inputs $outputs]]
  puts [format "  %-28s %6d %+9.1f %+9.1f" "all west and east" [expr {[llength $inputs] + [llength $outputs]}] \
    [lindex $all 0] [lindex $all 2]]
  puts [format "  latest input register less earliest output register: %+.1f ps" \
    [expr {[tcl::mathfunc::max {*}$inputs] - [tcl::mathfunc::min {*}$outputs]}]]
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
