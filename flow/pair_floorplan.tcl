# ============================================================================
# pair_floorplan.tcl : die, abutted macros, rows, grid and pins
# ============================================================================

source flow/pair_setup.tcl

read_verilog $env(NETLIST)
link_design zlbp_pair
read_sdc $pair_sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
if {[llength $macro_insts] != 2} {
  error "pair_floorplan: expected two macros, found [llength $macro_insts]"
}

# The west macro is the one whose east neighbour output reaches the other's
# west neighbour input
proc abutted_partner {inst} {
  set net [[$inst findITerm "nbre_out\[0\]"] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "nbrw_in\[0\]" && [$iterm getInst] ne $inst} {
      return [$iterm getInst]
    }
  }
  return ""
}
set west_inst ""
foreach inst $macro_insts {
  set partner [abutted_partner $inst]
  if {$partner ne ""} {
    set west_inst $inst
    set east_inst $partner
  }
}
if {$west_inst eq ""} {
  error "pair_floorplan: no macro drives the other's nbrw_in"
}

set macro_master [$west_inst getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set die_width [expr {2 * $macro_width + 2 * $pair_margin}]
set die_height [expr {$macro_height + 2 * $pair_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform/openRoad/make_tracks.tcl

# The two macros touch at the shared edge, so that their neighbour and ring
# pins meet without wire
place_macro -macro_name [$west_inst getName] -location [list $pair_margin $pair_margin] -orientation R0 -exact
place_macro -macro_name [$east_inst getName] -location [list [expr {$pair_margin + $macro_width}] $pair_margin] -orientation R0 -exact
$west_inst setPlacementStatus FIRM
$east_inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Abutted pins
# ----------------------------------------------------------------------------

# No wire is drawn between the macros, so every net from one to the other
# must join two pins on one layer that meet at the shared edge with one span.
# A macro pin also carries its own wire into the macro as further shapes, so
# only its shape on the macro's outline is compared.
proc edge_shape {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set outline [$inst getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      if {[$rect xMin] == [$outline xMin] || [$rect xMax] == [$outline xMax] ||
          [$rect yMin] == [$outline yMin] || [$rect yMax] == [$outline yMax]} {
        return [list [[$box getTechLayer] getName] $rect]
      }
    }
  }
  error "pair_floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no shape on the macro's outline"
}
set abutted_pins 0
foreach iterm [$west_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  foreach other [$net getITerms] {
    if {[$other getInst] ne $east_inst} {
      continue
    }
    lassign [edge_shape $iterm] west_layer west_box
    lassign [edge_shape $other] east_layer east_box
    if {$west_layer ne $east_layer || [$west_box xMax] != [$east_box xMin] ||
        [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      error "pair_floorplan: [$west_inst getName]/[[$iterm getMTerm] getName] and [$east_inst getName]/[[$other getMTerm] getName] do not meet at the shared edge"
    }
    incr abutted_pins
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------

source flow/pair_pdn.tcl
source flow/pair_pins.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $out_dir/floorplan.txt w]
puts $report [format "%-16s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-16s %10.2f x %.2f um" macro $macro_width $macro_height]
puts $report [format "%-16s %10s" west [$west_inst getName]]
puts $report [format "%-16s %10s" east [$east_inst getName]]
puts $report [format "%-16s %10.2f um" margin $pair_margin]
puts $report [format "%-16s %10d" "abutted pins" $abutted_pins]
close $report

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
