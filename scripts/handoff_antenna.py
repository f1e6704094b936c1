# ==============================================================================
# handoff_antenna.py  Antenna areas added to a block's abstract LEF
# ==============================================================================

# Runs in 'openroad -python' (make ... run), with RESULTS_DIR, DESIGN_NAME and
# ABSTRACT_SOURCE as for the abstract. ANTENNA_LEF_IN and ANTENNA_LEF_OUT can
# name other files than the abstract, which is otherwise rewritten in place.

import os
import re
import sys

import odb

results = os.environ["RESULTS_DIR"]
design = os.environ["DESIGN_NAME"]
stem = os.environ.get("ABSTRACT_SOURCE") or "6_final"
odb_file = os.path.join(results, stem + ".odb")
lef_in = os.environ.get("ANTENNA_LEF_IN") or os.path.join(results, design + ".lef")
lef_out = os.environ.get("ANTENNA_LEF_OUT") or lef_in


def fail(message):
    print(f"handoff_antenna: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Areas from the database
# ------------------------------------------------------------------------------

for path in (odb_file, lef_in):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
square_microns = block.getDbUnitsPerMicron() ** 2


# The antenna checker takes the largest entry of a cell pin, whatever its
# layer, so each pin inside counts with that one value.
def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if segment.shape.isVia():
                continue
            layer = segment.layer.getName()
            areas[layer] = areas.get(layer, 0.0) + segment.shape.getBox().area() / square_microns
    return areas


pins = {}
unmodelled = set()
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate_area = 0.0
    diff_area = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate_area += largest(mterm.getDefaultAntennaModel().getGateArea())
        elif mterm.getIoType() == "INPUT":
            unmodelled.add(mterm.getMaster().getName() + "/" + mterm.getName())
        diff_area += largest(mterm.getDiffArea())
    metal = wire_areas(net) if bterm.getIoType() == "INPUT" else {}
    pins[bterm.getName()] = (bterm.getIoType(), gate_area, diff_area, metal)

# ------------------------------------------------------------------------------
# LEF rewrite
# ------------------------------------------------------------------------------

# Earlier antenna lines are dropped first, so a second run gives the same LEF
antenna_line = re.compile(r"^\s*ANTENNA")
pin_start = re.compile(r"^  PIN (\S+)\s*$")
port_start = re.compile(r"^    PORT\s*$")

with open(lef_in) as stream:
    lines = [line for line in stream if not antenna_line.match(line)]

text = []
current = None
annotated = 0
for line in lines:
    match = pin_start.match(line)
    if match:
        current = match.group(1)
    elif current is not None and port_start.match(line):
        if current in pins:
            _, gate_area, diff_area, metal = pins[current]
            for layer in sorted(metal):
                if metal[layer] > 0:
                    text.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;\n")
            if diff_area > 0:
                text.append(f"    ANTENNADIFFAREA {diff_area:.4f} ;\n")
            if gate_area > 0:
                text.append("    ANTENNAMODEL OXIDE1 ;\n")
                text.append(f"      ANTENNAGATEAREA {gate_area:.4f} ;\n")
            annotated += 1
        current = None
    text.append(line)

missing = sorted(set(pins) - {pin_start.match(line).group(1) for line in lines if pin_start.match(line)})
if missing:
    fail(f"{len(missing)} pins of {design} are not in {lef_in}, first {missing[0]}")

with open(lef_out + ".tmp", "w") as stream:
    stream.writelines(text)
os.replace(lef_out + ".tmp", lef_out)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

inputs = [pin for pin in pins.values() if pin[0] == "INPUT"]
outputs = [pin for pin in pins.values() if pin[0] == "OUTPUT"]
print(f"handoff_antenna: {annotated} pins of {design} annotated from {stem}.odb into {lef_out}")
print(f"  inputs  {len(inputs):4d}  without gate area {sum(1 for pin in inputs if pin[1] == 0):4d}"
      f"  largest gate area {max((pin[1] for pin in inputs), default=0):8.4f} um2"
      f"  largest metal area {max((sum(pin[3].values()) for pin in inputs), default=0):10.4f} um2")
print(f"  outputs {len(outputs):4d}  without diff area {sum(1 for pin in outputs if pin[2] == 0):4d}"
      f"  smallest diff area {min((pin[2] for pin in outputs), default=0):8.4f} um2")
if unmodelled:
    print(f"  input pins without an antenna model: {' '.join(sorted(unmodelled))}")
