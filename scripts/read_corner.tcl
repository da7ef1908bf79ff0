# ============================================================================
# read_corner.tcl : ASAP7 and SRAM Liberty of one corner
# ============================================================================

set corner_tags {ss SS tt TT ff FF}
set corner [string tolower [expr {[info exists env(CORNER)] ? $env(CORNER) : "ss"}]]
if {![dict exists $corner_tags $corner]} {
  puts "FAIL corner '$corner' is none of ss, tt and ff"
  exit 1
}
set tag [dict get $corner_tags $corner]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Repair and the tree builder may swap clock gates to other thresholds
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
}

# The SRAMs have one typical view, read at every corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
