# ============================================================================
# read_corner.tcl : ASAP7 and SRAM views of one corner
# ============================================================================

set corner [string tolower [expr {[info exists env(CORNER)] ? $env(CORNER) : "ss"}]]
if {$corner ni {ss tt ff}} {
  puts "FAIL corner '$corner' is none of ss, tt and ff"
  exit 1
}

# The stages' own views, with this corner alone
set flow_corners [list $corner]
source flow/setup.tcl
