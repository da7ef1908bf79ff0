# ============================================================================
# floorplan.tcl : die, macro columns, taps, grid, pins and scan cells
# ============================================================================

source flow/setup.tcl

read_verilog $env(NETLIST)
link_design zlbp
read_sdc constraints/zlbp_func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Flip-flops take their scan twins right after this stage, so the die is
# sized for the twins' area.
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_R$} [$master getName] -> edge drive]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_R]
    set width [um [$twin getWidth]]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------

# Macros are found by master, lane and unit name. Within a role the
# instance names give the order from south to north (FFT stage 2 before 3,
# spectrum bank 0 before 1).
set roles [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macro_insts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set lane -
  regexp {lane\\?\[(\d+)\\?\]} $name -> lane
  switch -glob -- $master {
    fakeram_256x64 {
      if {[regexp {cal} $name]} {
        set role calibration
      } elseif {[regexp {ghost|floor} $name]} {
        set role floor
      } else {
        set role fft_stage0
      }
    }
    fakeram7_128x64 {
      set role fft_stage1
    }
    fakeregfile_64x64 {
      set role fft_late
    }
    fakeram_256x128 {
      set role spectrum
    }
    fakeram7_256x32 {
      set role window
      set lane shared
    }
    default {
      error "floorplan: macro $name of $master has no place in the plan"
    }
  }
  dict lappend roles $lane,$role $inst
}
set lanes [lsort -unique [lmap key [dict keys $roles] {lindex [split $key ,] 0}]]
set lanes [lsearch -all -inline -not $lanes shared]

proc role_insts {lane role} {
  if {![dict exists $::roles $lane,$role]} {
    error "floorplan: lane $lane has no $role macro"
  }
  return [dict get $::roles $lane,$role]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Outer column from the south: calibration, FFT stages 0 and 1 and the two
# register files. The floor table closes it at the north end, and the
# neighbour and ring pins use the edge between them.
set outer_south {}
foreach role {calibration fft_stage0 fft_stage1 fft_late} {
  lappend outer_south {*}[role_insts 0 $role]
}
set outer_height 0.0
foreach inst $outer_south {
  set outer_height [expr {$outer_height + [lindex [master_size $inst] 1] + $macro_stack_gap}]
}
set floor_height [lindex [master_size [role_insts 0 floor]] 1]
# Two side pins share 0.192 um of edge, one on each layer
set side_pins [llength [get_ports {nbrw_in[*] nbrw_out[*] ring_in[*]}]]
set pin_band [expr {ceil($side_pins / 2.0) * 0.192 + 2 * $channel_min}]
set column_height [expr {$outer_height + $pin_band + $floor_height + $macro_halo}]

# Core for 66% of the free area at the set aspect, made taller if the outer
# column does not fit
set core_area [expr {$cell_area / $floorplan_utilization + $macro_area}]
set core_width [expr {sqrt($core_area / $floorplan_aspect)}]
set core_height [expr {$floorplan_aspect * $core_width}]
if {$core_height < $column_height} {
  set core_height $column_height
  set core_width [expr {$core_area / $core_height}]
}

# Macros sit on a grid that both the rows (0.27 um) and the M4 and M5 tracks
# (0.048 um) repeat on, so their pins land on tracks. The core is a whole
# number of grid steps, twice over across, so that the lanes mirror.
set macro_step_x 0.432
set macro_step_y 2.16
set core_width [expr {ceil($core_width / (2 * $macro_step_x)) * 2 * $macro_step_x}]
set core_height [expr {ceil($core_height / $macro_step_y) * $macro_step_y}]
set margin $floorplan_core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channel in front of a pin edge holds the hold buffers of every pin at
# the target utilization, and is never under channel_min.
set buffer_master [$db findMaster $hold_buffer]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
proc channel_width {inst} {
  global hold_buffers_per_pin buffer_area floorplan_utilization channel_min
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  lassign [master_size $inst] width height
  set needed [expr {$pins * $hold_buffers_per_pin * $buffer_area / ($height * $floorplan_utilization)}]
  return [expr {max($needed, $channel_min)}]
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set centre [expr {$die_width / 2.0}]

proc snap {value step rounding} {
  set ratio [expr {$value / $step}]
  set ratio [dict get [dict create ceil [expr {$ratio - 1e-6}] floor [expr {$ratio + 1e-6}] round $ratio] $rounding]
  return [expr {[tcl::mathfunc::$rounding $ratio] * $step}]
}

# Places a macro by its west-lane position. The east lane is the mirror image
# about the centre line, so its pin edges face west. Macros stacked from the
# south round up, those hung from the north edge round down.
proc place_in_lane {inst lane x y rounding} {
  global centre macro_step_x macro_step_y
  lassign [master_size $inst] width height
  if {$lane == 0} {
    set orientation MY
    set x [snap $x $macro_step_x ceil]
  } else {
    set orientation R0
    set x [snap [expr {2 * $centre - $x - $width}] $macro_step_x floor]
  }
  set y [snap $y $macro_step_y $rounding]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr {$y + $height}]
}

foreach lane $lanes {
  set outer_x $core_x0
  set outer_width [lindex [master_size [lindex [role_insts $lane calibration] 0]] 0]

  # outer column, south to north
  set y $core_y0
  foreach role {calibration fft_stage0 fft_stage1 fft_late} {
    foreach inst [role_insts $lane $role] {
      set y [expr {[place_in_lane $inst $lane $outer_x $y ceil] + $macro_stack_gap}]
    }
  }
  set outer_top [expr {$y - $macro_stack_gap}]

  set floor [role_insts $lane floor]
  set floor_y [snap [expr {$core_y1 - [lindex [master_size $floor] 1]}] $macro_step_y floor]
  place_in_lane $floor $lane $outer_x $floor_y floor

  # Inner column: spectrum buffers from the north edge down, midway between
  # the outer column and the centre line, with their pins toward the centre
  set banks [role_insts $lane spectrum]
  lassign [master_size [lindex $banks 0]] bank_width bank_height
  set outer_channel 0.0
  foreach inst [concat [role_insts $lane calibration] [role_insts $lane fft_stage0] [role_insts $lane fft_stage1] [role_insts $lane fft_late] $floor] {
    set outer_channel [expr {max($outer_channel, [channel_width $inst])}]
  }
  set inner_x [expr {($outer_x + $outer_width + $centre - $bank_width) / 2.0}]
  set inner_channel [channel_width [lindex $banks 0]]
  if {$inner_x - $outer_x - $outer_width < $outer_channel + 2 * $macro_halo} {
    error "floorplan: the outer column's channel is under [format %.1f $outer_channel] um"
  }
  if {$centre - $inner_x - $bank_width < $inner_channel + 2 * $macro_halo} {
    error "floorplan: the spectrum buffers' channel is under [format %.1f $inner_channel] um"
  }
  set y [expr {$core_y1 - [llength $banks] * ($bank_height + $macro_stack_gap) + $macro_stack_gap}]
  set y [snap $y $macro_step_y floor]
  foreach inst $banks {
    set y [expr {[place_in_lane $inst $lane $inner_x $y ceil] + $macro_stack_gap}]
  }

  set pin_band_south($lane) [expr {$outer_top + $macro_halo}]
  set pin_band_north($lane) [expr {$floor_y - $macro_halo}]
  set lane_west($lane) [expr {$outer_x + $outer_width + $macro_halo}]
}

# Window table at the south centre, upright on the centre line with its pins
# toward lane 0, and lifted off the edge to leave room for the centre pins'
# buffers. Turned on its side its M4 supply bars would run along the M5
# straps and get no vias.
set window [lindex [dict get $roles shared,window] 0]
lassign [master_size $window] window_width window_height
set x [snap [expr {$centre - $window_width / 2.0}] $macro_step_x round]
set y [snap [expr {$core_y0 + $window_table_lift}] $macro_step_y ceil]
place_macro -macro_name [$window getName] -location [list $x $y] -orientation R0 -exact
$window setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop just outside the SRAM grids' halo, so that every rail left has
# core straps above it, and no row fits between macros of one column
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ----------------------------------------------------------------------------
# Power grid, pins and scan cells
# ----------------------------------------------------------------------------

source flow/pdn.tcl
source flow/pins.tcl
source flow/scan.tcl
scan_swap

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $out_dir/floorplan.txt w]
puts $report [format "%-24s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-24s %10.1f um2" "cell area" $placed_area]
puts $report [format "%-24s %10.1f um2" "macro area with halo" $macro_area]
puts $report [format "%-24s %10.1f %%" utilization [expr {100.0 * $placed_area / $free_area}]]
close $report

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
