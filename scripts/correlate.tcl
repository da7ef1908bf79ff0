# ============================================================================
# correlate.tcl : slack through every macro pin of zlbp_pair
# ============================================================================

# clock_tree_built stays unset, so that both views count the port budgets
# from the clock edge at the pair's clk port. The model hides the registers
# that a mean arrival is taken from, so with it set the two views would
# differ by the macro's insertion delay on every port path.
set pair_view $env(VIEW)
source scripts/read_pair.tcl

# ----------------------------------------------------------------------------
# Worst path through each macro pin
# ----------------------------------------------------------------------------

# Written under a temporary name, so that a session that stops leaves no table.
# The head names the run and its inputs, which the comparison reads.
set output [open $env(OUT).part w]
set commit [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD -- scripts constraints flow}]} {
  append commit " with uncommitted changes"
}
puts $output "# run\t$pair_view\t$corner\t$commit"
set inputs [expr {$pair_view eq "flat" ? {MACRO_NETLIST MACRO_SPEF} : {MACRO_LEF MACRO_LIB}}]
foreach variable [list PAIR_NETLIST PAIR_SPEF {*}$inputs] {
  puts $output "# input\t$variable\t$env($variable)\t[lindex [exec sha256sum $env($variable)] 0]"
}
puts $output "# input\tSDC\t$sdc\t[lindex [exec sha256sum $sdc] 0]"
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

puts "correlate: $pair_view view at $corner, $pins macro pins, $constrained constrained checks, written to $env(OUT)"
if {$pins == 0} {
  puts "FAIL no pin of u_west or u_east was found"
  exit 1
}
