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
