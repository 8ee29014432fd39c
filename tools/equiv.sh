#!/usr/bin/env bash
# tools/equiv.sh FOLDER TOP HINTS NETLIST RTL..
set -euo pipefail
folder=$1
top=$2
hints=$(realpath "$3")
netlist=$(realpath "$4")
shift 4
sources=$(realpath "$@")
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM

# INPUTS
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/inputs"
cd "$(realpath "$folder")"
libs=("$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
for group in INVBUF SIMPLE AO OA; do
    for flavour in RVT SLVT; do
        gunzip -c "$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz > inputs/${group}_${flavour}.lib
        libs+=(inputs/${group}_${flavour}.lib)
    done
done
libs+=("$lib_dir"/fakeram_256x64.lib "$lib_dir"/fakeregfile_64x64.lib)
cp -r "$hints" inputs/hints

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the netlist, so
# it leaves both sides of the comparison.
gatesyn ref --top "$top" $(printf -- "--lib %s " "${libs[@]}") --remove-port scan_out \
    --findings inputs/findings.txt -o inputs/ref.v $sources > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# NETLIST WITHOUT THE SCAN OUTPUTS
python3 - "$netlist" inputs/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PY

# JOB
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_pclk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['inputs/hints']
budget_wall_s: 3600
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof; 2 is no answer and fails too.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
