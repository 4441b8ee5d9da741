#!/usr/bin/env bash
# usage: strict_antenna.sh GDS TOP_CELL WORK_DIR [MAX_RATIO]
set -uo pipefail

check=strict_antenna
fail() {
    echo "CHECK FAIL $check: $*"
    exit 1
}

[ $# -ge 3 ] || fail "expected GDS TOP_CELL WORK_DIR [MAX_RATIO]"
gds=$1
top=$2
work=$3
limit=${4:-220}
[ -f "$gds" ] || fail "no GDS at $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout is not installed"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
mkdir -p "$work"
# KLayout takes a relative report path from the input's folder.
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# STRICT DECK
# The kit's deck counts a gate as protected by any diffusion on its net,
# even where only a higher metal joins the driver. The copy made here
# counts metal only where no diffusion of 0.16 um2 or more joins it on the
# same or a lower layer, and gives no blanket credit to nets with a diode.
deck=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
for pattern in '"d" => diode' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
    grep -qF "$pattern" "$deck" || fail "the kit's antenna deck no longer has the lines that the strict copy edits"
done
grep -qF 'area(d) > 0.16 ? 1 : 0' "$deck" && fail "the strict copy still credits diodes"

# RUN
report=$work/antenna.lyrdb
rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$work/klayout.log" 2>&1 \
    || fail "klayout stopped, see $work/klayout.log"
[ -s "$report" ] || fail "no report from klayout"

# MARKERS
# Each marked gate is reported once with its largest cumulative ratio.
python3 - "$report" "$limit" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

report, limit = sys.argv[1], float(sys.argv[2])
try:
    root = tree.parse(report).getroot()
except tree.ParseError as error:
    print(f"CHECK FAIL strict_antenna: cannot read {report}: {error}")
    sys.exit(1)
items = root.find("items")
if items is None:
    print(f"CHECK FAIL strict_antenna: {report} has no items section")
    sys.exit(1)
gates = {}
for item in items.findall("item"):
    polygon = None
    ratios = []
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text
        match = re.match(r"\[#(sum_\w+|\w+_ratio)\] float: (\S+)", text)
        if match:
            ratios.append(float(match.group(2)))
    if polygon is None or not ratios:
        print(f"CHECK FAIL strict_antenna: a marker without a gate or ratio in {report}")
        sys.exit(1)
    gates[polygon] = max(gates.get(polygon, 0.0), max(ratios))
over = {gate: ratio for gate, ratio in gates.items() if ratio > limit}
for gate, ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
    print(f"{ratio:8.1f}  {gate}")
print(f"{len(gates)} gate shapes marked, {len(over)} over {limit:g}")
if over:
    print(f"CHECK FAIL strict_antenna: {len(over)} gate shapes over a ratio of {limit:g}")
    sys.exit(1)
print("CHECK PASS strict_antenna")
EOF
