#!/usr/bin/env bash
# The kit's antenna deck, made stricter, on the top's merged layout: a gate's
# driver or diode counts only from the layer on which it joins the gate.
#
# The kit's deck decides once per net whether a diffusion joins the gate, on
# the whole stack, so a driver that only a higher metal joins protects the
# gate on every lower layer too. At a partition's or a memory's edge that
# hides gates that stand on the top's metal before their driver is joined.
# A run-time copy of the deck, written into the output folder and never
# into the kit, moves the diffusion into each layer's net evaluation: a net
# with more than 0.16 um2 of diffusion joined up to that layer has no ratio
# there, and no other net counts as protected. Every rule of the deck keeps
# its limit (cumulative metal 200, cumulative via 20).
#
# The sign-off command's closing notes for this kit (ihp-sg13g2), which give
# the same stricter copy, say that a cumulative metal ratio up to 220
# against the limit of 200 may stand there. A gate whose only markers are
# cumulative metal markers (Ant.b) at or below TOLERATED (220) is therefore
# listed as tolerated, and does not fail the check; every other marker does.
set -u
cd "$(dirname "$0")/.."

gds=${1:-build/tic_top/9_final.gds}
top=${TOP:-tic_top}
out=${OUT:-build/own_checks/antenna_strict}
limit=${RUN_LIMIT:-120m}
tolerated=${TOLERATED:-220}

fail() {
  echo "antenna_strict: FAIL $*"
  exit 1
}

for tool in klayout python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"
[ -f "$gds" ] || fail "$gds is missing"

rm -rf "$out"
mkdir -p "$out"
# KLayout resolves a relative report path from the layout's own folder, which
# differs where build/ is a link: both paths are made absolute.
out=$(cd "$out" && pwd -P)
gds=$(cd "$(dirname "$gds")" && pwd -P)/$(basename "$gds")

# the three changes, each of which must take
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
grep -q "put('has_diode', 0)" "$out/antenna_strict.drc" || fail "the diode flag was not changed in the deck copy"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out/antenna_strict.drc" || fail "the layer evaluation was not changed in the deck copy"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/antenna_strict.drc" || fail "the ratio was not changed in the deck copy"
grep -q "^script_dir = '$decks'" "$out/antenna_strict.drc" || fail "the deck copy does not point at the kit's rule folder"

start=$SECONDS
timeout $limit klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the deck ran past $limit (see $out/klayout.log)"
[ $status -eq 0 ] || fail "KLayout stopped with status $status (see $out/klayout.log)"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule (see $out/klayout.log)"
echo "antenna_strict: $gds read in $((SECONDS - start)) s"

# every marker is a violation; gates are counted once, at their worst
# cumulative ratio over all layers
# A miss that signoff/pending lists under antenna_strict.TOP is OPEN, with
# its figures, and a listed top that passes fails the check, so that the row
# stands only while its miss does.
pending=${PENDING:-signoff/pending}
listed=0
[ -f "$pending" ] && grep -q "^antenna_strict\.$top[[:space:]]" "$pending" && listed=1
python3 - "$out/antenna.lyrdb" "$out/gates.txt" "$tolerated" "$listed" "$pending" "$top" << 'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

report, listing = sys.argv[1], sys.argv[2]
tolerated = float(sys.argv[3])
listed, pending, top = sys.argv[4] == "1", sys.argv[5], sys.argv[6]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_strict: FAIL the report {report} cannot be read: {error}")
    sys.exit(1)
items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    print(f"antenna_strict: FAIL the report {report} has no items or categories")
    sys.exit(1)
rules = [category.findtext("name") for category in categories]
if not any(rule and rule.startswith("Ant.b_") for rule in rules):
    print(f"antenna_strict: FAIL the report names no Ant.b rule")
    sys.exit(1)
gates = {}
other_rule = set()
counts = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    ratios = {}
    points = []
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
        if tagged:
            ratios[tagged.group(1)] = float(tagged.group(2))
        elif text.startswith("polygon") or text.startswith("box"):
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"(-?[0-9.]+,-?[0-9.]+)", text)]
    if not points:
        print(f"antenna_strict: FAIL a {rule} marker has no shape")
        sys.exit(1)
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    worst = max([value for name, value in ratios.items() if name.startswith("sum_")], default=0.0)
    key = (round(x, 3), round(y, 3))
    gates[key] = max(gates.get(key, 0.0), worst)
    if not rule.startswith("Ant.b_"):
        other_rule.add(key)
failing = {key for key, worst in gates.items() if key in other_rule or worst > tolerated}
with open(listing, "w") as file:
    for (x, y), worst in sorted(gates.items(), key=lambda entry: -entry[1]):
        verdict = "fails" if (x, y) in failing else "tolerated"
        file.write(f"{x:.3f} {y:.3f} {worst:.1f} {verdict}\n")
for rule, count in sorted(counts.items()):
    print(f"antenna_strict: {rule}: {count} markers")
kept = len(gates) - len(failing)
if kept:
    worst = max(gates[key] for key in gates if key not in failing)
    print(f"antenna_strict: {kept} gate shapes over 200 and tolerated, cumulative metal ratio at most {worst:.1f} against {tolerated:g}")
if failing:
    worst = max(gates[key] for key in failing)
    figures = f"{len(failing)} gate shapes over a limit, worst cumulative metal ratio {worst:.1f} (list in {listing})"
    if listed:
        print(f"antenna_strict: OPEN {figures}, listed in {pending} as antenna_strict.{top}")
        sys.exit(0)
    print(f"antenna_strict: FAIL {figures}")
    sys.exit(1)
if listed:
    print(f"antenna_strict: FAIL no gate over a limit, but {pending} lists antenna_strict.{top} as a miss")
    sys.exit(1)
print("antenna_strict: PASS no gate over a limit" + (f" beyond the {kept} tolerated" if kept else ""))
PYTHON
