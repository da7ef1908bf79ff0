# ============================================================================
# zlbp_output_margin.sdc : setup margin at the outputs for the level above
# ============================================================================

# Times in ps. Read by the layout stages from the clock tree on, after
# zlbp_flow.sdc, whose common part sets output_budget and core_clock. Sign-off
# and the timing views keep that budget.

# The level above puts a port buffer and an edge wire behind each output of
# the macro. In flat and view timing of two abutted macros, a BUFx4 driving
# the 10 fF of a point output took 52 ps at SS with its wire, and the
# outputs that kept 38 and 48 ps in the macro missed by 7.5 and 5.1 ps
# there. The layout therefore repairs the core clock's outputs against a
# required time this much earlier than their budget, so that repair sizes
# the output registers for it and sets no delay cell where that margin would
# be lost.
set output_setup_margin 60

set_output_delay {*}$core_clock -max [expr {$output_budget + $output_setup_margin}] \
  [get_ports {nbrw_out[*] nbre_out[*] pt_valid[*] pt_data[*]}]
