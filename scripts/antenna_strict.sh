#!/bin/sh
# Stricter antenna check

set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL REPORT" >&2
  exit 2
fi
gds=$1
topcell=$2
# KLayout resolves a relative report path elsewhere, so make it absolute
report=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-2}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
  echo "antenna: FAIL, no GDS at $gds"
  exit 1
fi
if [ ! -f "$decks/antenna.drc" ]; then
  echo "antenna: FAIL, no antenna deck in $decks"
  exit 1
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/antenna_strict.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Build the stricter deck
# The kit's deck lets a net off when any diffusion joins it, even one that
# only a higher metal reaches. This copy counts a layer's ratio as zero only
# where a diffusion is already joined at that layer, and judges every net by
# the limits without a diode.
echo "antenna: building the stricter deck in $work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/strict.drc"

# Stop if any edit missed, because the kit's deck would then run unchanged
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$work/strict.drc"; then
    echo "antenna: FAIL, the deck edit '$pattern' did not apply to this kit's antenna.drc"
    exit 1
  fi
done

# Run the deck
mkdir -p "$(dirname "$report")"
rm -f "$report"
log=${report%.lyrdb}.log
echo "antenna: running on $gds ($topcell), $threads threads, log in $log"
start=$(date +%s)
if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$report" -rd threads="$threads" > "$log" 2>&1; then
  tail -20 "$log"
  echo "antenna: FAIL, klayout stopped"
  exit 1
fi
echo "antenna: deck finished in $(( $(date +%s) - start )) s"
if ! grep -q "Executing rule Ant.i" "$log"; then
  echo "antenna: FAIL, the log does not reach the last rule (Ant.i)"
  exit 1
fi

# Judge the markers
# A metal ratio up to 220 against the limit of 200 may stand. Every other
# marker fails, and so does one whose ratio can't be read.
python3 - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

stand_limit = {"Ant.b": (200.0, 220.0)}
report = sys.argv[1]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"antenna: FAIL, can't read {report}: {error}")
    sys.exit(1)

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"antenna: FAIL, {report} has no categories or items")
    sys.exit(1)

def names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        yield name
        inner = category.find("categories")
        if inner is not None:
            yield from names(inner, name + ".")

known = list(names(categories))
if not any(name.startswith("Ant.b_") for name in known):
    print("antenna: FAIL, the report lists no Ant.b category, so the deck did not run its metal rules")
    sys.exit(1)

count = 0
failed = 0
standing = 0
failing_gates = set()
standing_gates = set()
for item in items.findall("item"):
    count += 1
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if re.match(r"(polygon|box|edge)", value)), "")
    position = ""
    found = re.search(r"\((-?[\d.]+),(-?[\d.]+)", shape)
    if found:
        position = f"at {found.group(1)}, {found.group(2)}"
    rule = category.split("_")[0]
    ratios = {}
    for value in values:
        found = re.match(r"\[#(\w+)\] \w+: ([-+\d.eE]+)$", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    judged = None
    if rule in stand_limit:
        level = category.split("_", 1)[1]
        key = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}.get(level)
        if key in ratios:
            judged = ratios[key]
    if judged is None:
        print(f"FAIL {category} {position}: no ratio that can be read ({' | '.join(values)[:200]})")
        failed += 1
        failing_gates.add(shape)
        continue
    limit, allowed = stand_limit[rule]
    if judged > allowed:
        print(f"FAIL {category} {position}: ratio {judged:.1f}, limit {limit:.0f}, {allowed:.0f} may stand")
        failed += 1
        failing_gates.add(shape)
    else:
        print(f"STAND {category} {position}: ratio {judged:.1f}, limit {limit:.0f}, {allowed:.0f} may stand")
        standing += 1
        standing_gates.add(shape)

print(f"antenna: {count} markers, {standing} within the allowance, {failed} failing")
print(f"antenna: {len(failing_gates)} gate shapes failing, {len(standing_gates - failing_gates)} only within the allowance")
if failed:
    print("antenna: FAIL")
    sys.exit(1)
print("antenna: PASS")
EOF
