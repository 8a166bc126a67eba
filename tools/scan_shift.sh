#!/bin/bash
# Scan shift simulation through every chain of a stitched srch netlist
# Usage: tools/scan_shift.sh FOLDER NETLIST.v|LAYOUT.def [CASE.tcl]
set -euo pipefail

folder=$1
design=$2
case_file=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
[ -f "$design" ] || { echo "scan_shift.sh: no netlist or layout $design" >&2; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")

# Cells from the standard-cell Liberty; the clock gate, which the reader
# leaves out, has its own model in tb/.
cell_lib=$(for lib in $SLOW_LIBS; do echo "$lib"; done | grep sg13g2_stdcell)
yosys -q -l "$folder/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $folder/cells.v"

# chains traced from the netlist, which is written out again for the simulation
case $design in
  *.def) source_var=DEF ;;
  *) source_var=NETLIST ;;
esac
set +e
env "$source_var=$(realpath "$design")" OUT="$folder" ${case_file:+CASE=$(realpath "$case_file")} \
  openroad -exit "$root/scripts/scan_chains.tcl" > "$folder/trace.log" 2>&1
trace_status=$?
set -e
grep -E '^(scan_chains|FAIL)' "$folder/trace.log" || true
[ -f "$folder/srch.v" ] || { echo "scan_shift.sh: FAIL, the trace wrote no netlist, see $folder/trace.log"; exit 1; }

plusargs=()
while read -r chain clock length inverted; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$folder/chains.txt"

# Cells have no delays here. Every flop's model updates by nonblocking
# assignment, so a bit never runs through two flops on one edge.
set +e
(cd "$folder" && poppy sim -DFUNCTIONAL --threads "${THREADS:-4}" --top srch_scan_tb \
  cells.v "$root/tb/sg13g2_slgcp_1.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  srch.v "$root/tb/srch_scan_tb.sv" "${plusargs[@]}") > "$folder/sim.log" 2>&1
sim_status=$?
set -e
grep -E 'SCAN|rror' "$folder/sim.log" | head -40 || true

if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || ! grep -q '^SCAN PASS' "$folder/sim.log"; then
  echo "scan_shift.sh: FAIL (trace exit $trace_status, simulator exit $sim_status)"
  exit 1
fi
echo "scan_shift.sh: PASS"
