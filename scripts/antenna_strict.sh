#!/usr/bin/env bash
# Antenna check with diode credit by size
# Usage: scripts/antenna_strict.sh OUT_DIR GDS TOP_CELL
set -euo pipefail

out=$(realpath -m "$1")
gds=$(realpath "$2")
top=$3
mkdir -p "$out"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Derive the deck from the kit's own
# The kit's deck relaxes every net that touches any diffusion, so a net that reaches a gate through a higher
# metal alone passes. Here only a diode of more than 0.16 um2 protects a net, and the ratios are those without one.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(" "script_dir = '$decks'"; do
  grep -qF -- "$edit" "$deck" || { echo "antenna-strict: FAIL, the kit's deck has changed: no '$edit' in $deck"; exit 1; }
done

# Run it on the stream
report=$out/antenna.lyrdb
rm -f "$report"
echo "antenna-strict: running on $gds ($top), log in $out/antenna.log"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$out/antenna.log" 2>&1 \
  || { tail -n 5 "$out/antenna.log"; echo "antenna-strict: FAIL, klayout stopped"; exit 1; }

# Count the markers by rule
python3 - "$report" "$top" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as ElementTree

report, top = sys.argv[1:]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna-strict: FAIL, no report: {error}")
if root.findtext("top-cell") != top:
    sys.exit(f"antenna-strict: FAIL, the report is of {root.findtext('top-cell')}, not {top}")
rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule.startswith("Ant.b_") for rule in rules):
    sys.exit("antenna-strict: FAIL, the report holds no metal ratio rule, so the deck did not run through")
markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
print(f"antenna-strict: {len(rules)} rules run, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"antenna-strict: FAIL {rule}, {count} markers")
if markers:
    sys.exit(f"antenna-strict: FAIL, markers in {report}")
print("antenna-strict: PASS")
PYTHON
