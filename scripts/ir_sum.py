#!/usr/bin/env python3
# ==============================================================================
# ir_sum.py  Static IR drop of each rail over both levels
# ==============================================================================

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
KEY = "ir_sum"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# A miss whose key is a row of the pending list is shown as open and passes.
# Only the project's own rows count, which have no colon in their key.
def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


# Sign-off gives each supply net an item drop/NET of its check ir, whose text
# starts with the worst drop in percent of the supply. Its figure ir_drop_pct
# is only the worst net.
def rail_drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"no {level} report: {path} does not exist")
    except (OSError, json.JSONDecodeError) as error:
        fail(f"the {level} report {path} cannot be read ({error})")

    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "the run left it out" if "ir" in report.get("not_run", []) else "the report has no such check"
        fail(f"no ir section in the {level} report {path}: {reason}")
    if check.get("status") == "n/a":
        fail(f"ir judged nothing in the {level} report {path}: {'; '.join(check.get('notes', []))}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) %", item.get("text", ""))
        if not match:
            fail(f"no drop figure for {name} in the {level} report {path} ({item.get('status')}: {item.get('text')})")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        missed = [item for item in check.get("items", []) if item.get("status") != "pass"]
        detail = f" ({missed[0].get('name')}: {missed[0].get('text')})" if missed else ""
        fail(f"no drop/NET item in the ir section of the {level} report {path}{detail}")

    # The items are text, so they are held to the figure in case its format moves
    worst = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, (int, float)) and abs(max(drops.values()) - worst) > 0.01:
        fail(f"the {level} report's drop/NET items (worst {max(drops.values())}%) disagree with its ir_drop_pct ({worst}%)")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds each rail's static IR drop of the lane and the top.")
    parser.add_argument("--lane", default="build/signoff/lane/report.json", help="the lane's report.json")
    parser.add_argument("--top", default=os.environ.get("CHECK_TOP_SIGNOFF", "build/signoff/top") + "/report.json",
                        help="the top's report.json (default in CHECK_TOP_SIGNOFF)")
    parser.add_argument("--pending", default=os.environ.get("PENDING_FILE", "signoff/pending"))
    args = parser.parse_args()

    lane = rail_drops(args.lane, "lane")
    top = rail_drops(args.top, "top")
    print(f"lane report  {args.lane}")
    print(f"top report   {args.top}\n")

    if lane.keys() != top.keys():
        fail(f"the levels have different rails: lane {', '.join(sorted(lane))}, top {', '.join(sorted(top))}")

    pending = pending_keys(args.pending)
    misses = 0
    still_open = 0
    print(f"{'Rail':<10} {'Lane %':>8} {'Top %':>8} {'Sum %':>8}  {'Limit':<8} Result")
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        if total <= LIMIT_PCT:
            result = "ok"
        elif KEY in pending:
            result = f"open ({KEY})"
            still_open += 1
        else:
            result = f"MISS ({KEY})"
            misses += 1
        print(f"{rail:<10} {lane[rail]:8.3f} {top[rail]:8.3f} {total:8.3f}  <= {LIMIT_PCT:<5} {result}")

    print(f"\n{'FAIL' if misses else 'PASS'}: {len(lane)} rails, {misses} misses, {still_open} open")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
