# ============================================================================
# pins.tcl : port pins on the four edges
# ============================================================================

set tech [$db getTech]

# Even places for count pins from one coordinate to another
proc spread {count from to} {
  set step [expr {($to - $from) / double($count)}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$from + ($index + 0.5) * $step}]
  }
  return $places
}

# ----------------------------------------------------------------------------
# West and east: neighbour lists and ring
# ----------------------------------------------------------------------------

# Each east pin takes the offset and layer of its west partner, so abutted
# instances join straight across. The pins alternate between M4 and M6 in
# the band between the register files and the floor table.
set west_pins {}
set east_pins {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west_pins "nbrw_in\[$bit\]" "nbrw_out\[$bit\]"
  lappend east_pins "nbre_out\[$bit\]" "nbre_in\[$bit\]"
}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend west_pins "ring_in\[$bit\]"
  lappend east_pins "ring_out\[$bit\]"
}

set places [spread [llength $west_pins] $pin_band_south(0) $pin_band_north(0)]
set index 0
foreach west $west_pins east $east_pins along $places {
  set layer [lindex $side_pin_layers [expr {$index % [llength $side_pin_layers]}]]
  set along [on_track $layer $along]
  place_on_edge $west west $layer $along
  place_on_edge $east east $layer $along
  incr index
}

# ----------------------------------------------------------------------------
# South: ADC lanes
# ----------------------------------------------------------------------------

# Under each lane, from the outer column's channel to the centre pins. The
# east lane mirrors the west lane's order.
set centre_west [expr {$centre - $centre_pin_span / 2}]
set centre_east [expr {$centre + $centre_pin_span / 2}]
foreach lane $lanes {
  set adc_pins {}
  foreach {port width} {adc_i 12 adc_q 12 adc_steer 10} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend adc_pins "$port\[[expr {$lane * $width + $bit}]\]"
    }
  }
  lappend adc_pins "adc_start\[$lane\]"
  foreach name $adc_pins along [spread [llength $adc_pins] $lane_west(0) [expr {$centre_west - $channel_min}]] {
    if {$lane == 1} {
      set along [expr {$die_width - $along}]
    }
    place_on_edge $name south $south_north_layer [on_track $south_north_layer $along]
  }
}

# ----------------------------------------------------------------------------
# North: point records
# ----------------------------------------------------------------------------

foreach lane $lanes {
  set record_pins [list "pt_valid\[$lane\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend record_pins "pt_data\[[expr {$lane * 64 + $bit}]\]"
  }
  foreach name $record_pins along [spread [llength $record_pins] $lane_west(0) [expr {$centre - $channel_min}]] {
    if {$lane == 1} {
      set along [expr {$die_width - $along}]
    }
    place_on_edge $name north $south_north_layer [on_track $south_north_layer $along]
  }
}

# ----------------------------------------------------------------------------
# South centre: clocks, resets and test
# ----------------------------------------------------------------------------

# The clocks sit at the centre line, where the trunk of each tree starts
set chains [llength [get_ports {scan_in[*]}]]
set centre_pins {}
for {set chain 0} {$chain < $chains / 2} {incr chain} {
  lappend centre_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend centre_pins scan_en rst_n clk cfg_clk cfg_rst_n test_mode
for {set chain [expr {$chains / 2}]} {$chain < $chains} {incr chain} {
  lappend centre_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $centre_pins along [spread [llength $centre_pins] $centre_west $centre_east] {
  place_on_edge $name south $south_north_layer [on_track $south_north_layer $along]
}
