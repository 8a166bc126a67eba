#!/bin/bash
# The deep-bank derivative's slot table against its RTL: the bench's workload
# and random runs with the monitor tests/cases/deep_slot_monitor.sv beside
# it, which holds every access of each shared bank, each pin-edge register's
# load and the slices' first and fourth fields to their edges of the table
# (doc/plan.rst, Deep coherent store).
# Usage: tools/slot_table.sh FOLDER [--patch FILE]
set -euo pipefail

folder=$1
shift
patch=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    *) echo "slot_table.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
design=$root/design_deep.json
rm -rf "$folder"
mkdir -p "$folder/design"
folder=$(realpath "$folder")

# the kit's cell and SRAM models, and the deep banks' read-latency model
sources=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
         "$root/model/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design")
[ ${#files[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ ${#defines[@]} -gt 0 ] \
  || { echo "slot_table.sh: FAIL, design_deep.json lists no RTL, bench or define"; exit 1; }
(cd "$root" && cp --parents "${files[@]}" "$folder/design/")
if [ -n "$patch" ]; then
  patch -d "$folder/design" -p1 --forward --batch < "$(realpath "$patch")"
fi
for file in "${files[@]}"; do
  sources+=("$folder/design/$file")
done
for file in "${bench[@]}"; do
  sources+=("$root/$file")
done
sources+=("$root/tests/cases/deep_slot_monitor.sv")

failed=0
cd "$root"
for test in workload random; do
  set +e
  poppy sim -DFUNCTIONAL "${defines[@]/#/-D}" -nospecify --threads "${THREADS:-4}" --top srch_tb --top deep_slot_monitor \
    "${sources[@]}" +test=$test > "$folder/$test.log" 2>&1
  status=$?
  set -e
  grep -m 5 '^SLOT FAIL' "$folder/$test.log" || true
  if ! grep -q '^SLOT PASS' "$folder/$test.log" || grep -q '^SLOT FAIL' "$folder/$test.log"; then
    echo "slot_table.sh: FAIL $test, simulator exit $status, see $folder/$test.log"
    failed=1
  else
    echo "slot_table.sh: $test: $(grep '^SLOT PASS' "$folder/$test.log")"
  fi
done
[ $failed -eq 0 ] || exit 1
echo "slot_table.sh: PASS"
