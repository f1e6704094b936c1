#!/usr/bin/env bash
# ==============================================================================
# power_ratio.sh  Idle-to-full standard-cell power of both levels
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# A folder of earlier runs, with LEVEL-WINDOW/report.json in it, may be given
# as the argument, and nothing is run then. CHECK_WORK may name another folder
# for the runs, CHECK_CORES the cores of each of the two runs at a time, and
# CHECK_TOP_WORK the top's work folder (build/top-final).
reports=${1:-}
work=${CHECK_WORK:-build/checks/power}
cores=${CHECK_CORES:-2}
limit_pct=15
min_annotated_pct=95
lanes=4

# ------------------------------------------------------------------------------
# Windowed power runs
# ------------------------------------------------------------------------------

# Each run takes its configuration through an include and adds only the
# window. A [vars] entry cannot stand in for the window, because the power
# check reads every string as the name of a FIGURE and the bench prints none
# at the ends of the run, so the configuration's default would no longer be
# the whole run.
window_run() {
    local level=$1
    local window=$2
    local config=$work/$level-$window.toml
    cat > "$config" <<EOF
include = "signoff/$level.toml"
name    = "$level"

[power]
from_ns = "${window}_start_ns"
to_ns   = "${window}_end_ns"
EOF
    local layout=()
    [ "$level" = top ] && layout=(-D "top_work=${CHECK_TOP_WORK:-build/top-final}")
    signoff run "$config" --only power -j "$cores" "${layout[@]}" --out "$work/$level-$window" > "$work/$level-$window.log" 2>&1 || true
    tail -1 "$work/$level-$window.log"
}

# A power run of the top may take over 8 GB, so each pair starts only with
# 24 GB free
wait_for_memory() {
    while [ "$(free -g | awk '/^Mem:/ {print $7}')" -lt 24 ]; do
        echo "waiting for 24 GB of free memory"
        sleep 60
    done
}

if [ -z "$reports" ]; then
    reports=$work
    mkdir -p "$work"
    for level in lane top; do
        wait_for_memory
        window_run "$level" full &
        full_run=$!
        window_run "$level" idle
        wait "$full_run"
    done
fi

# ------------------------------------------------------------------------------
# Ratio
# ------------------------------------------------------------------------------

python3 - "$reports" "$limit_pct" "$min_annotated_pct" "$lanes" <<'EOF'
import json
import math
import re
import sys

folder, limit_pct, min_annotated_pct, lanes = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
failures = []


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        failures.append(f"{path}: the figure {name} is missing or not a number ({value!r})")
        return None
    return float(value)


def read(level, window):
    path = f"{folder}/{level}-{window}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{path} cannot be read ({error})")
        return None
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        failures.append(f"{path} has no power check")
        return None
    items = {item.get("name"): item for item in check.get("items", [])}

    # Coverage of the annotation, from the item's text
    text = items.get("annotated", {}).get("text", "")
    match = re.match(r"\s*([0-9.]+) %.*of (\d+) pins", text)
    if not match:
        failures.append(f"{path}: no annotation coverage in the power check ({text!r})")
        return None
    annotated_pct, pins = float(match.group(1)), int(match.group(2))
    if annotated_pct < min_annotated_pct:
        failures.append(f"{path}: the workload annotates {annotated_pct:g}% of {pins} pins, below {min_annotated_pct:g}%")

    # The window that the run counted
    notes = " ".join(check.get("notes", []))
    match = re.search(r"activity is counted from ([0-9.e+]+) to ([0-9.e+]+) ns", notes)
    if not match:
        failures.append(f"{path}: the power check counted no window, so it is a whole run")
        return None
    span = (float(match.group(1)), float(match.group(2)))

    if check.get("status") != "pass":
        missed = [f"{name}: {item.get('text')}" for name, item in items.items() if item.get("status") != "pass"]
        failures.append(f"{path}: the power check says {check.get('status')} ({'; '.join(missed) or 'no item'})")

    figures = check.get("figures", {})
    total = figure(figures, "power_mw", path)
    macros = figure(figures, "macro_power_mw", path)
    pads = figure(figures, "pad_power_mw", path)
    if None in (total, macros, pads):
        return None
    return {"cells": total - macros - pads, "total": total, "macros": macros,
            "annotated": annotated_pct, "pins": pins, "span": span}


runs = {(level, window): read(level, window) for level in ("lane", "top") for window in ("full", "idle")}
for window in ("full", "idle"):
    lane, top = runs[("lane", window)], runs[("top", window)]
    if lane and top and lane["span"] != top["span"]:
        failures.append(f"the {window} windows differ between the levels: lane {lane['span']}, top {top['span']}")

if all(runs.values()):
    print(f"{'Level':<6} {'Window':<6} {'From ns':>12} {'To ns':>12} {'Pins':>9} {'Annot %':>8} {'Total mW':>10} {'Macro mW':>10} {'Cells mW':>10}")
    for (level, window), run in runs.items():
        print(f"{level:<6} {window:<6} {run['span'][0]:12.1f} {run['span'][1]:12.1f} {run['pins']:9d} {run['annotated']:8.1f}"
              f" {run['total']:10.3f} {run['macros']:10.3f} {run['cells']:10.3f}")
    full = lanes * runs[("lane", "full")]["cells"] + runs[("top", "full")]["cells"]
    idle = lanes * runs[("lane", "idle")]["cells"] + runs[("top", "idle")]["cells"]
    print(f"\nstandard cells, {lanes} lanes and the top")
    print(f"full load  {full:10.3f} mW")
    print(f"idle       {idle:10.3f} mW")
    if full <= 0:
        failures.append(f"the full-load power is {full:g} mW")
    else:
        ratio = 100 * idle / full
        print(f"ratio      {ratio:10.1f} % (limit {limit_pct:g} %)")
        if ratio > limit_pct:
            failures.append(f"the idle power is {ratio:.1f}% of the full-load power, above {limit_pct:g}%")

for failure in failures:
    print(f"FAIL: {failure}")
if not failures:
    print("PASS")
sys.exit(1 if failures else 0)
EOF
