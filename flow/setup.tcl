# ============================================================================
# setup.tcl : ASAP7 views and rules read by every stage
# ============================================================================

source flow/settings.tcl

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
# Slow corner
# ----------------------------------------------------------------------------

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout adds no flip-flop without a scan twin and no weak gate
set_dont_use {
  DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
  DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R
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
