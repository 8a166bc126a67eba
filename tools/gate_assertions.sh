#!/bin/bash
# The RTL's clock-gate assertions in the simulator, over the bench's workload and random runs
# Usage: tools/gate_assertions.sh FOLDER [--patch FILE]
set -euo pipefail

folder=$1
shift
patch=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    *) echo "gate_assertions.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
design=$root/${DESIGN_JSON:-design.json}
rm -rf "$folder"
mkdir -p "$folder/design"
folder=$(realpath "$folder")

source "$root/tools/design_models.sh"
design_models "$design"
sources=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${macro_models[@]}")
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
[ ${#files[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || { echo "gate_assertions.sh: FAIL, design.json lists no RTL or bench"; exit 1; }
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

# the gates' checks that the RTL holds
checks=$(cat "${sources[@]: -$((${#files[@]} + ${#bench[@]}))}" | grep -c 'assert property' || true)
if [ "$checks" -eq 0 ]; then
  echo "gate_assertions.sh: FAIL, the RTL holds no clock-gate assertion"
  exit 1
fi

failed=0
cd "$root"
for test in workload random; do
  set +e
  poppy sim -DFUNCTIONAL "${define_options[@]}" -nospecify --threads "${THREADS:-4}" --top srch_tb "${sources[@]}" +test=$test > "$folder/$test.log" 2>&1
  status=$?
  set -e
  fired=$(grep -c 'concurrent assertion failed' "$folder/$test.log" || true)
  grep -A1 'concurrent assertion failed' "$folder/$test.log" | grep -o 'Scope: .*' | sort | uniq -c | head -10 || true
  if [ $status -ne 0 ] || [ "$fired" -ne 0 ] || ! grep -q '^BENCH PASS' "$folder/$test.log"; then
    echo "gate_assertions.sh: FAIL $test, simulator exit $status, $fired assertion failures, see $folder/$test.log"
    failed=1
  else
    echo "gate_assertions.sh: $test passes with $checks assertion statements in the sources"
  fi
done
[ $failed -eq 0 ] || exit 1
echo "gate_assertions.sh: PASS"
