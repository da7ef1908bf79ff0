# ============================================================================
# correlate.tcl : slack through every macro pin of zlbp_pair
# ============================================================================

source scripts/read_corner.tcl

set view $env(VIEW)
if {$view ni {flat model}} {
  puts "FAIL VIEW is '$view', not flat or model"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Flat, each macro is its own netlist with its own SPEF below its instance.
# Otherwise the macro is the cell of its Liberty timing model.
if {$view eq "flat"} {
  read_verilog $env(MACRO_NETLIST)
} else {
  read_liberty $env(MACRO_LIB)
}
read_verilog $env(PAIR_NETLIST)
link_design zlbp_pair

if {$view eq "flat"} {
  foreach inst {u_west u_east} {
    read_spef -path $inst $env(MACRO_SPEF)
  }
}

# Both views need the pair's SPEF. Without it a macro's port nets end at
# its pins, the outer load is never joined, and flat output paths came out
# up to 45 ps better than the model's.
read_spef $env(PAIR_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc constraints/zlbp_pair_func.sdc
if {[info exists env(SDC)]} {
  set sdc $env(SDC)
}

# clock_tree_built stays unset, so that both views count the port budgets
# from the clock edge at the pair's clk port. The model hides the registers
# that a mean arrival is taken from, so with it set the two views would
# differ by the macro's insertion delay on every port path.
read_sdc $sdc

# The pair's constraints leave the SRAMs' own derate to the macro's views,
# which carry it, so the flat view takes it from the macro's constraints
if {$view eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst path through each macro pin
# ----------------------------------------------------------------------------

# Written under a temporary name, so that a session that stops leaves no table
set output [open $env(OUT).part w]
puts $output "# pin\tcheck\tslack_ps\tstartpoint\tendpoint"
set pins 0
set constrained 0
foreach inst {u_west u_east} {
  foreach pin [lsort -dictionary [lmap pin [get_pins $inst/*] {get_full_name $pin}]] {
    if {[regexp {/(clk|cfg_clk|VDD|VSS)$} $pin]} {
      continue
    }
    incr pins
    foreach check {max min} {
      set worst ""
      foreach end [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$worst eq ""} {
        puts $output "$pin\t$check\tnone\t-\t-"
      } else {
        incr constrained
        puts $output [format "%s\t%s\t%.2f\t%s\t%s" $pin $check {*}$worst]
      }
    }
  }
}
close $output
file rename -force $env(OUT).part $env(OUT)

puts "correlate: $view view at $corner, $pins macro pins, $constrained constrained checks, written to $env(OUT)"
if {$pins == 0} {
  puts "FAIL no pin of u_west or u_east was found"
  exit 1
}
