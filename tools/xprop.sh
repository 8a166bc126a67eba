#!/bin/bash
# Four-state reset check of srch in the simulator, on the RTL or a netlist
# Usage: tools/xprop.sh FOLDER [--patch FILE] [--netlist FILE]
set -euo pipefail

folder=$1
shift
patch=""
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "xprop.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")

# sources: the kit's cell and SRAM models, then the design
source "$root/tools/design_models.sh"
design_models "$root/${DESIGN_JSON:-design.json}"
sources=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${macro_models[@]}")
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "xprop.sh: no netlist $netlist" >&2; exit 1; }
  sources+=("$(realpath "$netlist")")
else
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/${DESIGN_JSON:-design.json}")
  [ ${#files[@]} -gt 0 ] || { echo "xprop.sh: design.json lists no RTL" >&2; exit 1; }
  mkdir -p "$folder/design"
  (cd "$root" && cp --parents "${files[@]}" "$folder/design/")
  if [ -n "$patch" ]; then
    patch -d "$folder/design" -p1 --forward --batch < "$(realpath "$patch")"
  fi
  for file in "${files[@]}"; do
    sources+=("$folder/design/$file")
  done
fi
sources+=("$root/tb/srch_xprop_tb.sv")

# The SRAM models run in their functional form, the cells without timing.
set +e
poppy sim -DFUNCTIONAL "${define_options[@]}" -nospecify --threads "${THREADS:-4}" --top srch_xprop_tb "${sources[@]}" > "$folder/sim.log" 2>&1
status=$?
set -e
grep -E 'XPROP|unknown control|error' "$folder/sim.log" | head -30 || true
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$folder/sim.log"; then
  echo "xprop.sh: FAIL (simulator exit $status), see $folder/sim.log"
  exit 1
fi
echo "xprop.sh: PASS"
