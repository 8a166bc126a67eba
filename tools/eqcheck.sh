#!/bin/bash
# Equivalence of a layout's netlist with the RTL, in functional mode.
# Usage: tools/eqcheck.sh FOLDER NETLIST STAGES RTL files, with SLOW_LIBS set
# The checker refuses links and inputs in its own folder, so it runs in the
# real path of FOLDER with its inputs in FOLDER/in.
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3
libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
listed=$(printf "'%s', " $SLOW_LIBS)

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# The reference loses the scan outputs, which the RTL ties low and the layout stitches.
gatesyn ref --top srch "${libs[@]}" --remove-port scan_out --threads "${THREADS:-4}" \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" "$@"

# So does a copy of the netlist: its scan outputs become plain wires.
python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", body, count=1)
if "scan_out" in head or not re.search(r"\bwire\s+(\[\d+:\d+\]\s+)?scan_out\s*;", body):
    sys.exit("eqcheck.sh: scan_out not found as an output of the netlist")
open(sys.argv[2], "w").write(head + ";" + body)
EOF

cp -r "$stages" "$folder/in/stages"

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'srch'
verilog_design2_top: 'srch'
liberty_files: [${listed%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
eqcheck --config job.yaml
