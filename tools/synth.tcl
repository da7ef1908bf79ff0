# ============================================================================
# synth.tcl : synthesis of zlbp at the ASAP7 slow corner
# ============================================================================

# Words: the output folder, the top, then the RTL files
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

# The first library sets the units (ps, fF). RVT comes first, and the
# sequential cells are read in RVT alone, so every flip-flop and clock gate is
# RVT. LVT and SLVT serve the logic where timing asks for them.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}

set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Flip-flops without a scan twin, latches, and the scan cells themselves,
# which the flow puts in after the floorplan. Gates below x1 drive too little.
set_dont_use {
  DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
  DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R SDF*_ASAP7_75t_R
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the netlist pairs with the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by unit for the counts, with logic still optimised
# across the borders
set_keep_hierarchy -all -across -min_size 500

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff constraints/zlbp_func.sdc

# The wrappers' gates stay even where an enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

set_clock_gating -cells ICGx1_ASAP7_75t_R

# A leakier twin counts as larger by this share, so that LVT and SLVT go
# only where a path needs them. SLVT is limited to 28% of the cells.
set leak_price 0.5
if {[info exists env(SYNTH_LEAK_PRICE)]} {
  set leak_price $env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_cell_usage > $out_dir/cells.txt

# ----------------------------------------------------------------------------
# Counts by unit and threshold voltage
# ----------------------------------------------------------------------------

# The unit of a cell is the leading run of instance (u_) and generate (g_)
# levels in its name, down to the unit inside a lane.
set unit_cells [dict create]
set vt_cells [dict create R 0 L 0 SL 0]
set total 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  (\w+) \\?(\S+) +\($} $line -> master name]} {
    continue
  }
  if {[string match fake* $master]} {
    continue
  }
  set levels {}
  foreach level [lrange [split $name .] 0 end-1] {
    if {![regexp {^[ug]_} $level]} {
      break
    }
    lappend levels $level
  }
  if {[string match g_lane* [lindex $levels 0]]} {
    set unit [join [lrange $levels 0 2] .]
  } elseif {[llength $levels]} {
    set unit [lindex $levels 0]
  } else {
    set unit top
  }
  dict incr unit_cells $unit
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr vt_cells $vt
  }
  incr total
}
close $netlist

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-48s %8s" unit cells]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-48s %8d" $unit [dict get $unit_cells $unit]]
}
puts $report [format "%-48s %8d" total $total]
puts $report ""
foreach vt {R L SL} {
  set count [dict get $vt_cells $vt]
  puts $report [format "%-48s %8d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
