# ============================================================================
# pair_settings.tcl : layout settings of zlbp_pair, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

set view_dir build/zlbp/views
if {[info exists env(VIEW_DIR)]} {
  set view_dir $env(VIEW_DIR)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The margin is a whole number of rows (0.27), sites (0.054) and tracks of
# M4 to M9, so that the macros' pins land on the pair's tracks
set pair_margin         8.64
set core_inset_x        0.432
set core_inset_y        0.54
set row_halo_x          1.296
set row_halo_y          1.35
set tap_distance        25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_depth           0.24
set shared_pin_layer    M5
set shared_pin_step     0.96

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_pitch      4.32
set strap_m6_width      0.288
set strap_m7_width      0.544
set strap_m7_pitch      21.6
set mesh_width          1.6
set band_strap_spacing  2.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set port_buffer         BUFx4_ASAP7_75t_R
set place_density       0.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffer        BUFx16f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set signal_layers       M1-M7
set fill_cells          {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
