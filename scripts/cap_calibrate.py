#!/usr/bin/env python3
# ==============================================================================
# cap_calibrate.py  Ratios of extracted to estimated wire capacitance
# ==============================================================================
"""Reads the three files that scripts/cap_calibrate.tcl writes and prints,
for the placement and the global-route estimate, the extracted wire
capacitance over the estimated one, summed over the nets whose extracted
wire exceeds a threshold (50 fF by default) and over all nets.

Usage: cap_calibrate.py FOLDER [THRESHOLD_FF]
"""
import statistics
import sys


def read(path):
    values = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"cap_calibrate: {path}:{number}: unparsed line")
            values[fields[0]] = float(fields[1])
    if not values:
        sys.exit(f"cap_calibrate: {path} holds no net")
    return values


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    threshold = (float(sys.argv[2]) if len(sys.argv) == 3 else 50.0) * 1e-15
    extraction = read(f"{folder}/extraction.txt")
    for name in ("placement", "global_route"):
        estimate = read(f"{folder}/{name}.txt")
        if set(estimate) != set(extraction):
            sys.exit(f"cap_calibrate: {name}.txt and extraction.txt name different nets")
        nets = [n for n in extraction if estimate[n] > 0 and extraction[n] > 0]
        long = [n for n in nets if extraction[n] > threshold]
        if not long:
            sys.exit(f"cap_calibrate: no net over {threshold * 1e15:g} fF")
        for label, group in (("all nets", nets), (f"over {threshold * 1e15:g} fF", long)):
            ratio = sum(extraction[n] for n in group) / sum(estimate[n] for n in group)
            median = statistics.median(extraction[n] / estimate[n] for n in group)
            print(f"{name:13s} {label:12s} {len(group):7d} nets  summed ratio {ratio:.3f}  median {median:.3f}")


if __name__ == "__main__":
    main()
