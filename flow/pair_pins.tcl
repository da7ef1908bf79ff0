# ============================================================================
# pair_pins.tcl : pair ports straight out from the macro pins
# ============================================================================

set tech [$db getTech]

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
set index 0
foreach name $shared_order {
  set along [expr {$centre + ($index - ([llength $shared_order] - 1) / 2.0) * $shared_pin_step}]
  place_on_edge $name south $shared_pin_layer [on_track $shared_pin_layer $along]
  incr index
}
