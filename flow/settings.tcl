# ============================================================================
# settings.tcl : layout settings of zlbp, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_utilization 0.66
set floorplan_aspect      2.0
set floorplan_core_margin 2.16
set macro_halo            1.08
set row_halo_x            1.296
set row_halo_y            1.35
set macro_stack_gap       0.54
set channel_min           5.0
set hold_buffers_per_pin  3
set hold_buffer           BUFx2_ASAP7_75t_R
set window_table_lift     5.4
set centre_pin_span       40.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_pin_layers     {M4 M6}
set south_north_layer   M5
set pin_depth           0.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_pitch      5.4
set strap_m6_width      0.288
set strap_m6_pitch      10.8
set strap_m7_width      0.544
set strap_m7_pitch      21.6
set sram_m7_pitch       4.32
set mesh_width          1.6
set mesh_pitch          10.8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       M1-M7
set power_layers        {M8 M9}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_target   1000
set scan_tree_fanout    48
set scan_buffer         BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance        25
set place_density       0.72
set timing_derate       0.05
set setup_margin        15
set port_buffer         BUFx2_ASAP7_75t_R
set buffered_inputs     {adc_i adc_q adc_start adc_steer nbrw_in nbre_in ring_in}
set input_pin_buffer    BUFx4_ASAP7_75t_R
set port_output_register SDFHx3_ASAP7_75t_R
set placed_port_groups  {adc_i adc_q adc_start adc_steer nbrw_in nbre_in nbrw_out nbre_out pt_valid pt_data ring_in ring_out}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_buffers       {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                         BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_flavour  SL
set sram_clock_levels   1
set port_input_groups   {adc_i adc_q adc_start adc_steer nbrw_in nbre_in}
set port_output_groups  {nbrw_out nbre_out}
set port_input_clock_buffer  BUFx12f_ASAP7_75t_SL
set port_output_clock_buffer BUFx6f_ASAP7_75t_SL
set port_clock_fanout   12
set clock_max_skew      40
set clock_max_slew      60
set cts_hold_margin     -10
set hold_margin         -5
set late_hold_groups    {nbrw_in nbre_in}
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------

# M1 holds the cells' pins and rails, so routed wires start on M2
set route_signal_layers M2-M7
set route_clock_layers  M4-M7
set route_adjustment    0.25

# Cut resistance in ohms, as in the platform's RC settings. The technology
# LEF carries none, so extraction would otherwise give every via zero.
set cut_resistance      {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set route_hold_margin   5
set route_setup_margin  5
set eco_hold_margin     2
set filler_cells        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                         DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set abstract_bloat      0
set abstract_edge_detail 2
