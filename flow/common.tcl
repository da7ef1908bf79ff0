# ============================================================================
# common.tcl : procedures of the macro and pair stages
# ============================================================================

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# A stage sets flow_corners before sourcing its setup, which names the
# Liberty files of a corner in corner_libraries. Placement times the slow
# corner alone. Later stages add the fast one, where hold is repaired.
proc read_corners {} {
  global flow_corners
  if {![info exists flow_corners]} {
    set flow_corners {ss}
  }
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
  }

  foreach corner $flow_corners {
    set corner_option {}
    if {[llength $flow_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach library [corner_libraries $corner [string toupper $corner]] {
      read_liberty {*}$corner_option $library
    }
  }
}

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------

# Centre of the track of a layer nearest to a coordinate across it
proc on_track {layer_name value} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set target [expr {round($value * $dbu)}]
  return [expr {($origin + round(double($target - $origin) / $step) * $step) / double($dbu)}]
}

proc place_on_edge {name edge layer_name along} {
  global die_width die_height pin_depth tech dbu
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
  switch $edge {
    west {
      set location [list [expr {$pin_depth / 2}] $along]
      set size [list $pin_depth $width]
    }
    east {
      set location [list [expr {$die_width - $pin_depth / 2}] $along]
      set size [list $pin_depth $width]
    }
    south {
      set location [list $along [expr {$pin_depth / 2}]]
      set size [list $width $pin_depth]
    }
    north {
      set location [list $along [expr {$die_height - $pin_depth / 2}]]
      set size [list $width $pin_depth]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack, and with tns in measures the total negative slack, of setup
# and hold at every corner of the session
proc puts_corner_slack {channel measures} {
  global flow_corners
  set commands {wns worst_slack tns total_negative_slack}
  foreach corner $flow_corners {
    foreach {check min_max} {setup -max hold -min} {
      foreach measure $measures {
        puts $channel "$corner $check $measure [[dict get $commands $measure] $min_max -corner $corner]"
      }
    }
  }
}

# Slack by corner, skew, and the worst setup paths at SS and hold paths at FF
proc write_timing_reports {stage} {
  global out_dir
  set report [open $out_dir/${stage}_timing.txt w]
  puts_corner_slack $report {wns tns}
  close $report
  report_clock_skew > $out_dir/${stage}_skew.txt
  report_checks -path_delay max -group_path_count 5 -corner ss > $out_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -corner ff > $out_dir/${stage}_hold.txt
}
