# ============================================================================
# pair_setup.tcl : views and corners of the zlbp_pair stages
# ============================================================================

source flow/pair_settings.tcl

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

if {![info exists flow_corners]} {
  set flow_corners {ss}
}
set corner_tags {ss SS tt TT ff FF}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}

foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  set corner_option {}
  if {[llength $flow_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  read_liberty {*}$corner_option $view_dir/zlbp_$corner.lib
}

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
