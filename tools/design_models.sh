# Sourced by the simulation scripts of tools/: the models of a design
# description's macros and its defines.
# Usage: design_models DESIGN_JSON, which sets
#   macro_models: the kit's core model of its SRAMs, and each macro's model,
#                 the project's own where model/ has one (the deep-bank
#                 derivative's read-latency model of the 512x64), else the kit's
#   define_options: -DNAME for each define of the description
design_models() {
  local design=$1 kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
  local root name
  root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
  local -a macros defines
  mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
  mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design")
  [ ${#macros[@]} -gt 0 ] && [ -n "${macros[0]}" ] || { echo "design_models: $design lists no macros" >&2; return 1; }
  macro_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  for name in "${macros[@]}"; do
    if [ -f "$root/model/$name.v" ]; then
      macro_models+=("$root/model/$name.v")
    elif [ -f "$kit/sg13g2_sram/verilog/$name.v" ]; then
      macro_models+=("$kit/sg13g2_sram/verilog/$name.v")
    else
      echo "design_models: no model of $name" >&2
      return 1
    fi
  done
  define_options=()
  for name in "${defines[@]}"; do
    [ -n "$name" ] && define_options+=("-D$name")
  done
  return 0
}
