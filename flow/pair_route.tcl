# ============================================================================
# pair_route.tcl : routing, fill and the final views of the pair
# ============================================================================

set flow_corners {ss tt ff}
source flow/pair_setup.tcl

read_db $out_dir/cts.odb
read_sdc $pair_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abutted nets
# ----------------------------------------------------------------------------

# The pins of these nets meet at the shared edge (checked at the floorplan),
# and both routers leave such nets without wire. That is confirmed after
# detailed routing, and each net then gets a wire of its own across the edge.
set abutted_file [open $out_dir/abutted_nets.txt]
set abutted [split [string trim [read $abutted_file]] \n]
close $abutted_file

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
global_route -congestion_report_file $out_dir/route_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0

set wired {}
foreach name $abutted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "pair_route: abutted net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    lappend wired $name
  }
}
if {[llength $wired]} {
  error "pair_route: the router wired [llength $wired] abutted nets, such as [lindex $wired 0]"
}

# ----------------------------------------------------------------------------
# Abutment wires
# ----------------------------------------------------------------------------

# Touching pins alone give extraction nothing to annotate, so each abutted
# net gets one segment on its pins' layer that covers both pin shapes
# exactly. The path's ends are set in by half the width, because a routed
# path extends that far past its end points. A pin of the abstract also
# holds the macro's own wire behind its box, so only the box on the shared
# edge counts.
proc edge_box {iterm edge side} {
  set transform [[$iterm getInst] getTransform]
  set found {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {($side eq "west" && [$rect xMax] == $edge) || ($side eq "east" && [$rect xMin] == $edge)} {
        lappend found $rect
      }
    }
  }
  if {[llength $found] != 1} {
    error "pair_route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [llength $found] shapes on the shared edge"
  }
  return [lindex $found 0]
}

foreach name $abutted {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    error "pair_route: abutted net $name has [llength $iterms] pins"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms] west east
  set edge [[[$west getInst] getBBox] xMax]
  set west_box [edge_box $west $edge west]
  set east_box [edge_box $east $edge east]
  set layer [[lindex [[lindex [[$west getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [$layer getWidth]
  if {[$west_box yMax] - [$west_box yMin] != $width} {
    error "pair_route: the pins of $name are not of [$layer getName]'s wire width"
  }
  set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {[$west_box xMin] + $width / 2}] $y
  $encoder addITerm $west
  $encoder addPoint [expr {[$east_box xMax] - $width / 2}] $y
  $encoder addITerm $east
  $encoder end
}

# The router's check runs again on the wires as written, bridges included
detailed_route -check_only -output_drc $out_dir/route_drc.rpt -verbose 0

set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set drc_file [open $out_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

file mkdir $out_dir/spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $out_dir/spef/$corner.spef
}

# ----------------------------------------------------------------------------
# Timing at every corner
# ----------------------------------------------------------------------------

foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/spef/$corner.spef
}
set report [open $out_dir/route_timing.txt w]
puts $report "router markers $markers"
puts_corner_slack $report wns
close $report
report_checks -path_delay max -group_path_count 5 -corner ss > $out_dir/route_setup.txt
report_checks -path_delay min -group_path_count 5 -corner ff > $out_dir/route_hold.txt
