#!/bin/bash
# Clock tree insertion delay and skew of srch at the slow, typical and fast corners
# Usage: scripts/clock_report.sh FOLDER LAYOUT.def|LAYOUT.odb [SPEF_FOLDER [CASE.tcl]]
# A SPEF folder holds slow.spef, typical.spef and fast.spef; without one,
# parasitics are estimated from placement.
set -euo pipefail

folder=$1
layout=$2
spef_folder=${3:-}
case_file=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$layout" ] || { echo "clock_report.sh: no layout $layout" >&2; exit 1; }
mkdir -p "$folder"
case $layout in
  *.odb) layout_var=ODB ;;
  *) layout_var=DEF ;;
esac

declare -A libs=([slow]="$SLOW_LIBS" [typical]="$TYPICAL_LIBS" [fast]="$FAST_LIBS")
declare -A jobs
cd "$root"
for corner in slow typical fast; do
  spef=()
  if [ -n "$spef_folder" ]; then
    [ -f "$spef_folder/$corner.spef" ] || { echo "clock_report.sh: no $spef_folder/$corner.spef" >&2; exit 1; }
    spef=("SPEF=$(realpath "$spef_folder/$corner.spef")")
  fi
  env CORNER=$corner LIBS="${libs[$corner]}" "$layout_var=$(realpath "$layout")" SDC="$FUNC_SDC" "${spef[@]}" \
    ${case_file:+CASE=$(realpath "$case_file")} \
    openroad -threads 1 -exit scripts/clock_report.tcl > "$folder/$corner.log" 2>&1 &
  jobs[$corner]=$!
done

failed=0
for corner in slow typical fast; do
  status=0
  wait "${jobs[$corner]}" || status=$?
  grep -E '^(clock_report|FAIL|spoiled)' "$folder/$corner.log" || true
  if [ $status -ne 0 ] || ! grep -q "^clock_report $corner: PASS" "$folder/$corner.log"; then
    echo "clock_report.sh: $corner failed (exit $status), see $folder/$corner.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || { echo "clock_report.sh: FAIL"; exit 1; }
echo "clock_report.sh: PASS"
