# ============================================================================
# pair_setup.tcl : views and corners of the zlbp_pair stages
# ============================================================================

source flow/pair_settings.tcl
source flow/common.tcl

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $view_dir/zlbp.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

proc corner_libraries {corner tag} {
  global lib_dir view_dir
  set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
  foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  lappend libraries $view_dir/zlbp_$corner.lib
  return $libraries
}

read_corners

set_dont_use {
  DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
  DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set pair_sdc constraints/zlbp_pair_func.sdc
if {[info exists env(PAIR_SDC)]} {
  set pair_sdc $env(PAIR_SDC)
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

set out_dir build/pair
if {[info exists env(OUT_DIR)]} {
  set out_dir $env(OUT_DIR)
}
file mkdir $out_dir
