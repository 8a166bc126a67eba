#!/bin/bash
# Sources of the ECO revision (OPTIONS.WIDE) in DEST, and their design
# descriptions beside DEST: design.json for the standard grade and
# design_fast.json, with clk at the fast grade's period, for the fast one, and
# design_deep.json and design_deep_fast.json for the deep-bank derivative
# Usage: eco/apply.sh DEST, for example eco/apply.sh build/eco/src
set -euo pipefail

[ $# -eq 1 ] || { echo "usage: eco/apply.sh DEST" >&2; exit 2; }
dest=$(realpath -s -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Sign-off reads every path relative to the project's root, so DEST must lie inside it.
folder=$(realpath -s -m --relative-to="$root" "$dest")
case $folder in
  .|..|../*) echo "apply.sh: $dest is not inside $root" >&2; exit 2 ;;
esac

# base sources, then the patch
rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl tb model design.json "$dest/"
mkdir -p "$dest/flow"
cp flow/srch_func.sdc flow/srch_shift.sdc flow/srch_crossings.sdc "$dest/flow/"
cp -r tests/cases "$dest/tests/"
patch -d "$dest" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/wide.patch

# The mode constraints read the crossings from the copy.
sed -i "s#^source flow/srch_crossings.sdc#source $folder/flow/srch_crossings.sdc#" "$dest"/flow/srch_func.sdc "$dest"/flow/srch_shift.sdc
grep -q "^source $folder/flow/srch_crossings.sdc" "$dest/flow/srch_func.sdc" "$dest/flow/srch_shift.sdc"

# cases of the patched generator only
rm -f "$dest"/tests/cases/*.prog "$dest"/tests/cases/*.smp
(cd "$dest" && python3 tests/cases/make_cases.py --lanes 12)

# design.json for sign-off, with the sources in DEST
python3 - "$dest/design.json" "$(dirname "$dest")/design.json" "$folder" <<'EOF'
import json
import sys

source, target, folder = sys.argv[1:]
design = json.load(open(source))
inside = lambda names: [f'{folder}/{name}' for name in names]
design['files'] = inside(design['files'])
design['inc'] = inside(design['inc'])
design['model'] = f'{folder}/{design["model"]}'
design['flow']['sdc'] = inside(design['flow']['sdc'])
for key in ('files', 'inc', 'data'):
    design['bench'][key] = inside(design['bench'][key])
with open(target, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
EOF
# the fast grade's: the same sources and runs, with the core clock at 6.5104 ns
python3 scripts/grade_design.py "$(dirname "$dest")/design.json" 6.5104 "$(dirname "$dest")/design_fast.json"

# The deep-bank derivative's: design_deep.json with the patched sources and
# the patched bench runs, as the patch changes design.json's.
python3 - design.json design_deep.json "$(dirname "$dest")/design.json" "$(dirname "$dest")/design_deep.json" <<'EOF'
import json
import sys

base, deep, patched = (json.load(open(name)) for name in sys.argv[1:4])
target = sys.argv[4]
# the deep description adds files of its own to the base's, in the base's order
added = [name for name in deep['files'] if name not in base['files']]
if not added or any(name not in deep['files'] for name in base['files']):
    sys.exit('apply.sh: design_deep.json is not design.json with files of its own')
folder = patched['files'][0].split('/rtl/')[0]
for name in added:
    after = deep['files'][deep['files'].index(name) + 1]
    patched['files'].insert(patched['files'].index(f'{folder}/{after}'), f'{folder}/{name}')
for key in ('defines', 'macros'):
    patched[key] = deep[key]
with open(target, 'w') as handle:
    json.dump(patched, handle, indent=2)
    handle.write('\n')
EOF
python3 scripts/grade_design.py "$(dirname "$dest")/design_deep.json" 6.5104 "$(dirname "$dest")/design_deep_fast.json"
echo "apply.sh: ECO sources in $folder, designs in $(dirname "$folder")/design.json, design_fast.json, design_deep.json and design_deep_fast.json"
