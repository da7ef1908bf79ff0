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
  set corner_tags {ss SS tt TT ff FF}
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
  }

  foreach corner $flow_corners {
    set corner_option {}
    if {[llength $flow_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach library [corner_libraries $corner [dict get $corner_tags $corner]] {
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
