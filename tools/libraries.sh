# ============================================================================
# libraries.sh : ASAP7 Liberty files at SS by flavour
# ============================================================================

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Standard cells of the flavours given, the sequential cells first
ss_cell_libraries() {
  local vt group
  for vt in "$@"; do
    echo "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  for vt in "$@"; do
    echo "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    for group in SIMPLE AO OA; do
      echo "$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
    done
  done
}

# Quoted and separated by commas, as the checker's job file lists them
job_list() {
  printf "'%s', " "$@" | sed 's/, $//'
}
