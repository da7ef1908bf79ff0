# ============================================================================
# setup.tcl : ASAP7 views and rules read by every stage
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

proc corner_libraries {corner tag} {
  global lib_dir macros
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }

  # The SRAMs have one typical view, read at every corner
  foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
  }
  return $libraries
}

read_corners

# Layout adds no flip-flop without a scan twin and no weak gate. Flip-flops
# and latches stay RVT, and only the clock gates may take a faster flavour.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

set out_dir build/zlbp
if {[info exists env(OUT_DIR)]} {
  set out_dir $env(OUT_DIR)
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Steps that only the present layout tool has stand in its hook folder. A
# required hook that is missing stops the stage.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)/$name.tcl]} {
    error "hook $name.tcl is missing from PNR_HOOKS"
  }
  uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
}

# ----------------------------------------------------------------------------
# Stages from the clock tree on
# ----------------------------------------------------------------------------

# The outputs are repaired against the margin for the level above as well
proc read_flow_constraints {} {
  read_sdc constraints/zlbp_flow.sdc
  read_sdc constraints/zlbp_output_margin.sdc
}

# Route and ECO give the cuts the resistance that the technology LEF lacks,
# and time against the built tree
proc read_routing_db {db_file} {
  global cut_resistance
  read_db $db_file
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# The hook reads the margins and extract_options at global level. Fill goes
# in after the repair, and the router then checks the result.
proc repair_routed {setup_margin hold_margin drc_file} {
  global hold_cells filler_cells
  set ::repair_setup_margin $setup_margin
  set ::repair_hold_margin $hold_margin
  unset_dont_use $hold_cells
  run_hook routed_repair
  set_dont_use $hold_cells
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $drc_file
}
