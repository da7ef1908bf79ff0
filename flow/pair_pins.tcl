# ============================================================================
# pair_pins.tcl : pair ports straight out from the macro pins
# ============================================================================

set tech [$db getTech]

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
# Ports of one macro pin
# ----------------------------------------------------------------------------

# A port that reaches one macro pin takes that pin's edge, layer and offset,
# moved out by the margin. The edge is the macro side that the pin touches.
set shared_ports [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    dict set shared_ports [$bterm getName] [llength $iterms]
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  lassign [edge_shape $iterm] layer_name box
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set inst_box [$inst getBBox]
  if {abs($x0 - [um [$inst_box xMin]]) < 1e-6} {
    place_on_edge [$bterm getName] west $layer_name [expr {($y0 + $y1) / 2}]
  } elseif {abs($x1 - [um [$inst_box xMax]]) < 1e-6} {
    place_on_edge [$bterm getName] east $layer_name [expr {($y0 + $y1) / 2}]
  } elseif {abs($y0 - [um [$inst_box yMin]]) < 1e-6} {
    place_on_edge [$bterm getName] south $layer_name [expr {($x0 + $x1) / 2}]
  } elseif {abs($y1 - [um [$inst_box yMax]]) < 1e-6} {
    place_on_edge [$bterm getName] north $layer_name [expr {($x0 + $x1) / 2}]
  } else {
    error "pair_pins: [$bterm getName] reaches [$inst getName] away from its edges"
  }
}

# ----------------------------------------------------------------------------
# Ports of both macros
# ----------------------------------------------------------------------------

# Clocks, resets and test controls go to the south centre, on the shared
# edge between the macros, in the order of the macro's own centre pins
set shared_order {scan_en rst_n clk cfg_clk cfg_rst_n test_mode}
dict for {name count} $shared_ports {
  if {$name ni $shared_order} {
    error "pair_pins: $name reaches $count macro pins and has no place"
  }
}
set centre [expr {$die_width / 2.0}]
set m5 [$tech findLayer $shared_pin_layer]
set grid [$block findTrackGrid $m5]
set tracks [$grid getGridX]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - $track_origin}]
set index 0
foreach name $shared_order {
  set along [expr {$centre + ($index - ([llength $shared_order] - 1) / 2.0) * $shared_pin_step}]
  set along_dbu [expr {round($along * $dbu)}]
  set along_dbu [expr {$track_origin + round(double($along_dbu - $track_origin) / $track_step) * $track_step}]
  place_on_edge $name south $shared_pin_layer [um $along_dbu]
  incr index
}
