# ============================================================================
# picture.tcl : small picture of a placed or routed layout
# ============================================================================

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $env(DEF)

# Cells and pins only; the grid would hide the placement
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.8 $env(PICTURE)
