#!/usr/bin/env bash
# ============================================================================
# mutant_peak.sh : peak unit without the candidate reset, proved equal
# ============================================================================
# Usage: tools/mutant_peak.sh WORK_DIR
# The golden is rtl/zlbp_peak.v and the candidate the same unit with the
# reset of candidate_peak taken out, both behind tests/mutants/peak_reset.v.
set -euo pipefail

root=$(pwd)
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in"

# Mutant copy: candidate_peak takes its data at every edge, as when the
# synchronized reset is stuck released for it alone
python3 - "$root/rtl/zlbp_peak.v" "$work/in/mutant_peak.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
reset = "    if (rst) begin\n      candidate_peak  <= 1'b0;\n"
data = "      candidate_peak  <= current_valid && current_rise && current_value >= above;\n"
if text.count(reset) != 1 or text.count(data) != 1:
    sys.exit("mutant_peak: the logic of candidate_peak is not as it was")
text = text.replace(data, "").replace(reset, data[2:] + "    if (rst) begin\n")
open(sys.argv[2], "w").write(text)
PY
cat "$root/tests/mutants/peak_reset.v" "$root/rtl/zlbp_peak.v" > "$work/in/golden.v"
cat "$root/tests/mutants/peak_reset.v" "$work/in/mutant_peak.v" > "$work/in/candidate.v"

# Libraries
source "$root/tools/libraries.sh"
libs=$(ss_cell_libraries RVT)

# Reference and mutant netlist
cd "$work"
gatesyn ref --top peak_reset --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" -o in/ref.v \
  --findings in/findings.txt in/golden.v > ref.log 2>&1
gatesyn --top peak_reset $(printf -- '--lib %s ' $libs) --threads "${THREADS:-4}" --same-polarity \
  -o in/net.v in/candidate.v > synth.log 2>&1
grep -q 'PROOF-001.*proved' synth.log || { echo "mutant_peak: synthesis did not prove its own netlist"; exit 1; }

# Job: both designs from a reset of two cycles, registers free
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'peak_reset'
verilog_design2_top: 'peak_reset'
liberty_files: [$(job_list $libs)]
mode: reset
reset: {reset_request: 1}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
report_json: report.json
log_file: eq.log
budget_wall_s: 600
threads: ${THREADS:-4}
JOB
eqcheck --config job.yaml
