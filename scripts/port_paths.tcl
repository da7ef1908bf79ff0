# ============================================================================
# port_paths.tcl : clock-expanded paths of named ports at one corner
# ============================================================================

source scripts/read_corner.tcl

read_db $env(ODB)
set ::clock_tree_built 1
read_spef $env(SPEF)
read_sdc constraints/zlbp_views.sdc
set_propagated_clock [all_clocks]

puts "port_paths: corner $corner, $env(ODB), SPEF $env(SPEF)"

# An input's path ends at its first register, an output's starts at its last
foreach name $env(PORTS) {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach min_max {max min} {
    puts "port_paths: $name $min_max"
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $min_max -format full_clock_expanded \
        -fields {cap slew fanout net} -digits 2
    } else {
      report_checks -to $port -path_delay $min_max -format full_clock_expanded \
        -fields {cap slew fanout net} -digits 2
    }
  }
}
