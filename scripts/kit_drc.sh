#!/bin/bash
# The kit's metal tables and its antenna deck without diode credit, on a merged GDS of srch,
# or with extra, the kit's deck of extra rules alone
# Usage: scripts/kit_drc.sh GDS FOLDER [extra]
set -euo pipefail

gds=$(realpath "$1")
folder=$2
mode=${3:-tables}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
decks=$drc/rule_decks
for file in "$gds" "$drc/run_drc.py" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "kit_drc.sh: no $file"; exit 1; }
done
rm -rf "$folder/metal" "$folder/antenna"
mkdir -p "$folder/metal" "$folder/antenna"
folder=$(cd "$folder" && pwd)
failed=0

# markers per rule of one report database, the named rules required
count_markers() {
  local deck=$1 report=$2
  shift 2
  "$python" - "$deck" "$report" "$@" <<'EOF'
import sys
import xml.etree.ElementTree as tree
from collections import Counter

deck, report, *required = sys.argv[1:]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"kit_drc {deck}: cannot read {report}: {error}")
if root.tag != "report-database":
    sys.exit(f"kit_drc {deck}: {report} is no report database")

rules = [category.findtext("name") for category in root.iterfind("categories/category")]
missing = [rule for rule in required if rule not in rules]
if missing:
    sys.exit(f"kit_drc {deck}: the report lacks {', '.join(missing)}, so the deck did not run through")

markers = Counter()
for item in root.iterfind("items/item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in rules:
        sys.exit(f"kit_drc {deck}: a marker of unknown rule '{rule}' in {report}")
    markers[rule] += 1

for rule in rules:
    print(f"kit_drc {deck}: {rule} {markers[rule]}")
print(f"kit_drc {deck}: total {sum(markers.values())}")
EOF
}

# The extra rules run in one KLayout process in deep mode, which uses about
# one core whatever the thread count, and take hours on this block.
if [ "$mode" = extra ]; then
  rm -rf "$folder/extra"
  mkdir -p "$folder/extra"
  start=$SECONDS
  status=0
  klayout -b -r "$decks/sg13g2_maximal.drc" -rd input="$gds" -rd topcell=srch -rd report="$folder/extra/extra.lyrdb" \
    -rd threads="$threads" -rd run_mode=deep -rd log="$folder/extra/deck.log" > "$folder/extra/run.log" 2>&1 || status=$?
  echo "kit_drc extra: klayout exit $status after $((SECONDS - start)) s"
  if [ "$status" -ne 0 ] || ! grep -q "run for maximum ruleSet completed" "$folder/extra/deck.log"; then
    echo "kit_drc extra: FAIL, the deck did not complete, see $folder/extra/run.log"
    exit 1
  fi
  count_markers extra "$folder/extra/extra.lyrdb" NW.a LBE.f > "$folder/extra/markers.txt" 2>&1 || { cat "$folder/extra/markers.txt"; exit 1; }
  awk '$4 != 0 || $3 == "total"' "$folder/extra/markers.txt"
  [ "$(awk '$3 == "total" {print $4}' "$folder/extra/markers.txt")" -eq 0 ] || { echo "kit_drc.sh: FAIL"; exit 1; }
  echo "kit_drc.sh: PASS"
  exit 0
fi

# Metal1 to Metal5 width and spacing, no density
# Naming tables turns the runner's offgrid and angle checks off, so the SRAM
# layouts' metal1_pin_Offgrid markers cannot appear here.
start=$SECONDS
status=0
"$python" "$drc/run_drc.py" --path="$gds" --topcell=srch --table=metal1 --table=metaln --no_density \
  --mp=1 --density_thr="$threads" --run_dir="$folder/metal" > "$folder/metal/run.log" 2>&1 || status=$?
echo "kit_drc metal: runner exit $status after $((SECONDS - start)) s"
reports=("$folder"/metal/*.lyrdb)
if [ ! -f "${reports[0]}" ] || [ ${#reports[@]} -ne 1 ]; then
  echo "kit_drc metal: FAIL, no single report in $folder/metal"
  failed=1
elif ! grep -q "run for tables 'metal1 metaln' completed" "$folder/metal/run.log"; then
  echo "kit_drc metal: FAIL, the deck did not complete, see $folder/metal/run.log"
  failed=1
elif ! count_markers metal "${reports[0]}" M1.a M1.b M2.b M5.b > "$folder/metal/markers.txt" 2>&1; then
  cat "$folder/metal/markers.txt"
  failed=1
else
  cat "$folder/metal/markers.txt"
  total=$(awk '$3 == "total" {print $4}' "$folder/metal/markers.txt")
  # The runner exits 1 on markers too, so only an exit without markers is its own fault.
  if [ "$status" -ne 0 ] && [ "$total" -eq 0 ]; then
    echo "kit_drc metal: FAIL, runner exit $status without markers, see $folder/metal/run.log"
    failed=1
  elif [ "$total" -ne 0 ]; then
    failed=1
  fi
fi

# antenna deck that gives a diode no credit on the layers below its connection
# The kit's deck credits a diode that only a higher metal joins, which hides
# the antennas on nets that cross the block's edge.
deck=$folder/antenna/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$edit" "$deck" || { echo "kit_drc antenna: FAIL, the kit's antenna.drc no longer takes the edit $edit"; exit 1; }
done

start=$SECONDS
status=0
klayout -b -r "$deck" -rd input="$gds" -rd topcell=srch -rd report="$folder/antenna/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$folder/antenna/deck.log" > "$folder/antenna/run.log" 2>&1 || status=$?
echo "kit_drc antenna: klayout exit $status after $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  echo "kit_drc antenna: FAIL, see $folder/antenna/run.log"
  failed=1
elif ! count_markers antenna "$folder/antenna/antenna.lyrdb" Ant.a Ant.b_Metal1 Ant.b_TopMetal2 Ant.d_TopVia2 Ant.i \
    > "$folder/antenna/markers.txt" 2>&1; then
  cat "$folder/antenna/markers.txt"
  failed=1
else
  cat "$folder/antenna/markers.txt"
  [ "$(awk '$3 == "total" {print $4}' "$folder/antenna/markers.txt")" -eq 0 ] || failed=1
fi

[ $failed -eq 0 ] || { echo "kit_drc.sh: FAIL"; exit 1; }
echo "kit_drc.sh: PASS"
