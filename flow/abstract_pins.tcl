# ============================================================================
# abstract_pins.tcl : pin metal of the abstract moved out of its obstructions
# ============================================================================

# The abstract writer gives every wire of the layout as an obstruction, the
# wires of the pins' own nets too. At an edge pin that wire runs on past the
# pin box, by 5 nm up to the closed core, so the level above finds an
# obstruction in the end-of-line keep-out of every pin that it wires to.
# Each obstruction that overlaps or touches a signal pin on its layer, and
# all that touch those in turn, is that pin's own metal and becomes part of
# its port. An obstruction within a supply pin is the pin itself and is left
# out. Shapes inside the closed core (abstract_edge_detail in) stay.
#
# The writer gives no cut layers, so the level above could set a via next to
# one of the macro's own within the cut spacing. Every cut of the layout
# outside the closed core is added as an obstruction on its layer.

proc lef_rect {line} {
  lrange [regexp -inline -all {[-0-9.]+} $line] 0 3
}

proc rects_touch {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

# Parts of a rectangle outside another
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut u0 v0 u1 v1
  if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
    return [list $rect]
  }
  set left [expr {max($x0, $u0)}]
  set right [expr {min($x1, $u1)}]
  set pieces [list [list $x0 $y0 $left $y1] [list $right $y0 $x1 $y1] \
    [list $left $y0 $right [expr {max($y0, $v0)}]] [list $left [expr {min($y1, $v1)}] $right $y1]]
  lmap piece $pieces {
    lassign $piece p0 q0 p1 q1
    if {$p1 <= $p0 || $q1 <= $q0} {
      continue
    }
    set piece
  }
}

proc rect_within {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

set lef_file $view_dir/zlbp.lef
set input [open $lef_file]
set lines [split [read $input] \n]
close $input

# ----------------------------------------------------------------------------
# Pin and obstruction shapes
# ----------------------------------------------------------------------------

set pin_shapes {}
set obstructions {}
set pin ""
set in_obs 0
set index 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set macro_width [lindex $words 1]
      set macro_height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
      set pin_use SIGNAL
    }
    USE {
      set pin_use [lindex $words 1]
    }
    OBS {
      set in_obs 1
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$in_obs} {
        lappend obstructions [list $index $layer [lef_rect $line]]
      } elseif {$pin ne ""} {
        lappend pin_shapes [list $index $pin $pin_use $layer [lef_rect $line]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
  }
  incr index
}

set core [list $abstract_edge_detail $abstract_edge_detail \
  [expr {$macro_width - $abstract_edge_detail}] [expr {$macro_height - $abstract_edge_detail}]]

# ----------------------------------------------------------------------------
# Own metal of each pin
# ----------------------------------------------------------------------------

set edge_obstructions [dict create]
foreach obstruction $obstructions {
  lassign $obstruction index layer rect
  if {![rect_within $rect $core]} {
    dict lappend edge_obstructions $layer $obstruction
  }
}

set owner [dict create]
set moved [dict create]
set supply_dropped 0
foreach shape $pin_shapes {
  lassign $shape pin_index pin use layer pin_rect
  if {$use in {POWER GROUND}} {
    foreach obstruction $obstructions {
      lassign $obstruction index obs_layer rect
      if {$obs_layer eq $layer && [rect_within $rect $pin_rect]} {
        dict set owner $index $pin
        incr supply_dropped
      }
    }
    continue
  }
  if {![dict exists $edge_obstructions $layer]} {
    continue
  }
  set group [list $pin_rect]
  set grown 1
  while {$grown} {
    set grown 0
    foreach obstruction [dict get $edge_obstructions $layer] {
      lassign $obstruction index obs_layer rect
      if {[dict exists $owner $index] && [dict get $owner $index] eq $pin} {
        continue
      }
      foreach member $group {
        if {![rects_touch $rect $member]} {
          continue
        }
        # Metal reached from two pins would join their nets
        if {[dict exists $owner $index]} {
          error "abstract_pins: an obstruction on $layer joins $pin and [dict get $owner $index]"
        }
        dict set owner $index $pin
        foreach piece [rect_minus $rect $pin_rect] {
          dict lappend moved $pin_index $piece
        }
        lappend group $rect
        set grown 1
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Rewritten abstract
# ----------------------------------------------------------------------------

set kept {}
set index 0
foreach line $lines {
  if {![dict exists $owner $index]} {
    lappend kept $line
  }
  if {[dict exists $moved $index]} {
    foreach rect [dict get $moved $index] {
      lappend kept "        RECT  [join $rect] ;"
    }
  }
  incr index
}

# An obstruction layer left without shapes loses its LAYER line too
set output_lines {}
set in_obs 0
foreach line $kept next [lrange $kept 1 end] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  }
  if {$in_obs && [regexp {^\s*LAYER } $line] && ![regexp {^\s*RECT } $next]} {
    continue
  }
  lappend output_lines $line
}

# ----------------------------------------------------------------------------
# Cuts near the edges
# ----------------------------------------------------------------------------

# A via of a signal wire or of a special wire. The two kinds give a via that
# is not the technology's by different calls, named in block_via.
proc add_cuts {shape block_via} {
  upvar cuts cuts edge_core edge_core
  if {![$shape isVia]} {
    return
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  lassign [$shape getViaXY] x y
  lassign $edge_core core_x0 core_y0 core_x1 core_y1
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    lassign $rect x0 y0 x1 y1
    if {$x0 >= $core_x0 && $x1 <= $core_x1 && $y0 >= $core_y0 && $y1 <= $core_y1} {
      continue
    }
    dict set cuts [$layer getName] $rect 1
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set detail [expr {round($abstract_edge_detail * $dbu)}]
set edge_core [list [expr {[$die xMin] + $detail}] [expr {[$die yMin] + $detail}] \
  [expr {[$die xMax] - $detail}] [expr {[$die yMax] - $detail}]]
set cuts [dict create]
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      add_cuts $shape getVia
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      add_cuts $box getBlockVia
    }
  }
}

set cut_lines {}
set cut_count 0
foreach layer [lsort [dict keys $cuts]] {
  lappend cut_lines "    LAYER $layer ;"
  foreach rect [dict keys [dict get $cuts $layer]] {
    set microns [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]
    lappend cut_lines "      RECT  [join $microns] ;"
    incr cut_count
  }
}

# The cuts close the obstruction block, ahead of its END
set obs_start [lsearch -regexp $output_lines {^\s*OBS\s*$}]
if {$obs_start < 0} {
  error "abstract_pins: the abstract has no OBS block"
}
set obs_end [lsearch -start $obs_start -regexp $output_lines {^\s*END\s*$}]
if {$obs_end < 0} {
  error "abstract_pins: the OBS block has no END"
}
set output_lines [linsert $output_lines $obs_end {*}$cut_lines]

set output [open $lef_file w]
puts -nonewline $output [join $output_lines \n]
close $output

set pin_added 0
dict for {index rects} $moved {
  incr pin_added [llength $rects]
}
puts "abstract_pins: [expr {[dict size $owner] - $supply_dropped}] obstruction shapes taken into signal pins\
  (as $pin_added shapes beyond the pin boxes), $supply_dropped left out over supply pins,\
  $cut_count cuts near the edges added as obstructions"
