#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove a netlist of zlbp equal to the RTL
# ============================================================================
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR [scan]
# With "scan", the netlist has its chains stitched: scan_en and test_mode are
# held low, and scan_out is taken off both sides. RTL_DIR names another copy
# of the RTL, such as a patched one.
set -euo pipefail
scan=${4:-}
rtl_dir=$(realpath "${RTL_DIR:-rtl}")

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)
mkdir -p "$3"
work=$(realpath "$3")

# The checker refuses paths through a link and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in"
if [ "$scan" = scan ]; then
  perl -0pe 's/,\s*scan_out\);/);/; s/\n(\s*)output (\[\d+:0\] scan_out;)/\n$1wire $2/' "$netlist" > "$work/in/net.v"
  grep -q "wire \[[0-9]*:0\] scan_out;" "$work/in/net.v" || { echo "equiv: no scan_out port in $netlist"; exit 1; }
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Libraries
source "$root/tools/libraries.sh"
macros="fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32"
macro_libs=$(for macro in $macros; do echo "$lib_dir/$macro.lib"; done)
ref_libs=$(printf -- '--lib %s ' "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" $macro_libs)
job_libs=$(job_list $(ss_cell_libraries RVT LVT SLVT) $macro_libs)

# Reference
ref_options=""
job_constants=""
if [ "$scan" = scan ]; then
  ref_options="--remove-port scan_out"
  job_constants="constants: {scan_en: 0, test_mode: 0}"
fi
gatesyn ref --top zlbp $ref_libs $ref_options -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  $(ls "$rtl_dir"/*.v | grep -v zlbp_pair.v) > "$work/ref.log" 2>&1

# Job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'zlbp'
verilog_design2_top: 'zlbp'
liberty_files: [$job_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
$job_constants
hints: ['in/stages']
budget_wall_s: 3600
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Only exit 0 is a proof
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E "Verdict" run.log | tail -1
exit $status
