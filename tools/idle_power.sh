#!/bin/bash
# Idle and full-load standard-cell power of srch from the bench's workload run
# Usage: CLK_PERIOD=NS tools/idle_power.sh FOLDER NETLIST [--def DEF] [--spef SPEF] [--case SED]
# The bench runs, and the constraints time the power, at the core clock's
# period CLK_PERIOD, the speed grade's.
# The DEF is the layout of NETLIST and gives its parasitics. A case edits the
# simulated copy of the netlist only, so power is still that of NETLIST.
set -euo pipefail

folder=$1
netlist=$2
shift 2
layout=""
spef=""
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --def) layout=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    *) echo "idle_power.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
[[ ${CLK_PERIOD:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "idle_power.sh: FAIL, CLK_PERIOD, the core clock's period in ns, is not set" >&2; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
[ -f "$netlist" ] || { echo "idle_power.sh: no netlist $netlist" >&2; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")
netlist=$(realpath "$netlist")
simulated=$netlist
if [ -n "$case_file" ]; then
  simulated=$folder/case.v
  sed -f "$case_file" "$netlist" > "$simulated"
  if cmp -s "$netlist" "$simulated"; then
    echo "idle_power.sh: FAIL, the case $case_file changes nothing"
    exit 1
  fi
fi

source "$root/tools/design_models.sh"
design_models "$root/${DESIGN_JSON:-design.json}"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${macro_models[@]}")
cd "$root"
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "${DESIGN_JSON:-design.json}")
simulate=(poppy sim -DFUNCTIONAL -nospecify --top srch_tb "${models[@]}" "$simulated" "${bench[@]}" +test=workload "+period_ns=$CLK_PERIOD")

# windows of the workload, from a whole run of the netlist that must pass
"${simulate[@]}" --threads "${THREADS:-4}" > "$folder/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$folder/workload.log" || { echo "idle_power.sh: FAIL, the workload does not pass on the netlist, see $folder/workload.log"; exit 1; }
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$folder/workload.log"
}
declare -A start end
start[load]=$(figure load_start_ns)
end[load]=$(figure load_end_ns)
start[idle]=$(figure idle_start_ns)
end[idle]=$(figure idle_end_ns)
for window in load idle; do
  if ! [[ ${start[$window]} =~ ^[0-9]+$ && ${end[$window]} =~ ^[0-9]+$ ]] || [ "${end[$window]}" -le "${start[$window]}" ]; then
    echo "idle_power.sh: FAIL, no $window window in $folder/workload.log"
    exit 1
  fi
  echo "idle_power.sh: $window window ${start[$window]} to ${end[$window]} ns"
done

# Each window's activity comes from a second run that stops at the window's
# end. Times are in the simulator's ticks of 1 ps, which the power script
# checks against the length that each SAIF states.
declare -A jobs
for window in load idle; do
  "${simulate[@]}" --threads 2 --activity "$folder/$window.saif" --activity-scope srch_tb.dut \
    --activity-from "${start[$window]}000" -timeout "${end[$window]}000" > "$folder/$window.log" 2>&1 &
  jobs[$window]=$!
done
for window in load idle; do
  wait "${jobs[$window]}" || true
  if [ ! -s "$folder/$window.saif" ] || grep -q 'BENCH FAIL' "$folder/$window.log"; then
    echo "idle_power.sh: FAIL, the $window run of the netlist, see $folder/$window.log"
    exit 1
  fi
done

# power at the typical corner, macros left out
inputs=(NETLIST="$netlist")
[ -z "$layout" ] || inputs+=(DEF="$(realpath "$layout")")
[ -z "$spef" ] || inputs+=(SPEF="$(realpath "$spef")")
set +e
env "${inputs[@]}" LIBS="$TYPICAL_LIBS" SDC="$FUNC_SDC" \
  LOAD_SAIF="$folder/load.saif" LOAD_NS=$((end[load] - start[load])) \
  IDLE_SAIF="$folder/idle.saif" IDLE_NS=$((end[idle] - start[idle])) \
  openroad -threads "${THREADS:-4}" -exit scripts/idle_power.tcl > "$folder/power.log" 2>&1
status=$?
set -e
grep -E '^(idle_power|FAIL)|rror' "$folder/power.log" || true
if [ $status -ne 0 ] || ! grep -q '^idle_power: PASS' "$folder/power.log"; then
  echo "idle_power.sh: FAIL, see $folder/power.log"
  exit 1
fi
echo "idle_power.sh: PASS"
