#!/usr/bin/env bash
# ==============================================================================
# antenna_strict.sh  Antenna check of a GDS that counts no diode behind a via
# ==============================================================================
#
# The lanes' abstract carries no antenna values, so nets across a lane's edge
# can break the antenna rule in the top's GDS while the flow's check passes.
# The kit's antenna deck passes most of them too, since it counts a driver
# that only a higher metal joins. This check runs a copy of that deck, made
# at run time in the work folder, in which a gate counts as protected only by
# a diode on its own net's shapes, and fails on any marker.
#
#   scripts/antenna_strict.sh [GDS [TOPCELL]]
#
# The default is the top's final GDS, in CHECK_TOP_WORK (build/top-final).
# CHECK_WORK may name another folder.

set -euo pipefail
cd "$(dirname "$0")/.."

gds=${1:-${CHECK_TOP_WORK:-build/top-final}/results/ihp-sg13g2/top/base/6_final.gds}
topcell=${2:-levee_dre}
work=${CHECK_WORK:-build/checks/antenna-strict}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -s "$gds" ]; then
    echo "ANTENNA FAIL: no GDS at $gds"
    exit 1
fi
if [ ! -f "$decks/antenna.drc" ]; then
    echo "ANTENNA FAIL: the kit's antenna deck is missing under $decks"
    exit 1
fi
command -v klayout > /dev/null || { echo "ANTENNA FAIL: klayout is not installed"; exit 1; }

# klayout takes a relative report path from the input's folder
mkdir -p "$work"
work=$(realpath "$work")
gds=$(realpath "$gds")
deck=$work/strict.drc
report=$work/antenna.lyrdb
rm -f "$report"

# The three edits: no diode flag from the whole net, the diode layer read for
# each gate's own shapes, and a ratio only where that gate has no diode
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
edits=$(grep -c -e '"d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area' "$deck" || true)
if [ "$edits" -lt 2 ]; then
    echo "ANTENNA FAIL: the kit's deck no longer takes the edits ($edits of 2 found)"
    exit 1
fi

if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
        > "$work/klayout.log" 2>&1; then
    tail -20 "$work/klayout.log"
    echo "ANTENNA FAIL: klayout stopped, see $work/klayout.log"
    exit 1
fi
if [ ! -s "$report" ]; then
    echo "ANTENNA FAIL: klayout wrote no report, see $work/klayout.log"
    exit 1
fi

# Markers by rule
python3 - "$report" <<'EOF'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    print("ANTENNA FAIL: the report has no items section")
    sys.exit(1)
counts = {}
for item in items.findall("item"):
    rule = (item.findtext("category") or "?").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"{rule:24s} {count:8d} markers")
total = sum(counts.values())
print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} markers in {sys.argv[1]}")
sys.exit(0 if total == 0 else 1)
EOF
