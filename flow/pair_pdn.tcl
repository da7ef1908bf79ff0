# ============================================================================
# pair_pdn.tcl : margin grid and M9 straps over the macros
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Margin grid
# ----------------------------------------------------------------------------

# The macros block every layer, so each strap below stops at them and the
# grid lies in the margin alone. Horizontal straps are laid only in the
# south and north bands, clear of the side pins.
define_pdn_grid -name margin -pins M9

add_pdn_stripe -grid margin -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid margin -layer M2 -width $rail_width -followpins
add_pdn_connect -grid margin -layers {M1 M2}

set band_centre [expr {$pair_margin / 2.0 - $core_inset_y}]
set band_pitch [expr {$die_height - $pair_margin}]
foreach {layer width} [list M6 $strap_m6_width M8 $mesh_width] {
  set offset [expr {$band_centre - $width - $band_strap_spacing / 2.0 + $width / 2.0}]
  add_pdn_stripe -grid margin -layer $layer -width $width -spacing $band_strap_spacing \
    -pitch $band_pitch -offset $offset
}

add_pdn_stripe -grid margin -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid margin -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 3.0

# The M9 straps sit right over the macros' own M9 supply pins, as far as
# the die edges, and end at the macros here. Offsets count to a strap's
# centre.
set m9_starts {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend m9_starts [list [um [$box xMin]] [um [$box xMax]] [$mterm getSigType]]
      }
    }
  }
}
set m9_starts [lsort -real -index 0 $m9_starts]
lassign [lindex $m9_starts 0] first_min first_max first_type
lassign [lindex $m9_starts 1] second_min
set m9_width [expr {$first_max - $first_min}]
set m9_spacing [expr {$second_min - $first_max}]
set m9_pitch [expr {2 * ($second_min - $first_min)}]
set m9_pairs [expr {[llength $m9_starts] / 2}]
set m9_first [expr {$first_type eq "GROUND" ? "GROUND" : "POWER"}]
foreach inst [list $west_inst $east_inst] {
  set origin_x [expr {[um [lindex [$inst getOrigin] 0]] - $core_inset_x}]
  add_pdn_stripe -grid margin -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {$origin_x + $first_min + $m9_width / 2.0}] -number_of_straps $m9_pairs -starts_with $m9_first
}

add_pdn_connect -grid margin -layers {M2 M5}
add_pdn_connect -grid margin -layers {M5 M6}
add_pdn_connect -grid margin -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid margin -layers {M7 M8}
add_pdn_connect -grid margin -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ----------------------------------------------------------------------------
# M9 across the macros
# ----------------------------------------------------------------------------

# Each margin strap is carried over its macro pin, which joins the two
# grids on M9 and makes the whole strap a supply pin of the pair
set m9 [[$db getTech] findLayer M9]
set core [$block getCoreArea]
foreach inst [list $west_inst $east_inst] {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wire [lindex [$net getSWires] 0]
    set bterm [lindex [$net getBTerms] 0]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        odb::dbSBox_create $wire $m9 [$rect xMin] [$core yMin] [$rect xMax] [$core yMax] STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$rect xMin] [$core yMin] [$rect xMax] [$core yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# The kit gives M8 and M9 no resistance, which stops a drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
