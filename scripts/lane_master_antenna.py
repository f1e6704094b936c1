# ==============================================================================
# lane_master_antenna.py  The lane's current antenna values in a routed top
# ==============================================================================

# Runs in 'openroad -python' (make top-relink). A top database keeps the
# lane's master as its first stage read it, antenna values included, and its
# antenna check reads them from there. Once the lane's LEF changes after the
# top is routed (a diode that the lane's repair stage put at an input gives
# that pin a diffusion area), each lane pin of TOP_ODB, rewritten in place,
# takes the gate area of LANE_LEF, and a diffusion area where the LEF's is
# larger than the largest that the database holds; the antenna checker reads
# the largest entry of a pin. OpenROAD's database has no call to clear a
# pin's diffusion or partial metal areas, so a diffusion area that shrank
# stops the script, and the partial metal areas stay as first read.
#
# Reading the top's DEF again on the new LEF would replace the whole master,
# but DEF keeps no module: the flat database's names under modules then held
# a plain slash, which the timer reads as a path through missing cells, and
# a first try of top-run-29 read -1.53 ns and 37 capacitance misses that the
# routed top does not have.

import os
import re
import sys

import odb


def fail(message):
    print(f"lane_master_antenna: {message}")
    sys.exit(1)


top_odb = os.environ.get("TOP_ODB", "")
lane_lef = os.environ.get("LANE_LEF", "")
master_name = os.environ.get("LANE_NAME", "levee_lane")
for path in (top_odb, lane_lef):
    if not path or not os.path.isfile(path):
        fail(f"{path or 'a file'} is missing (TOP_ODB, LANE_LEF)")

# ------------------------------------------------------------------------------
# The LEF's antenna values, pin by pin
# ------------------------------------------------------------------------------

macro_start = re.compile(r"^MACRO (\S+)")
pin_start = re.compile(r"^\s*PIN (\S+)\s*$")
use_line = re.compile(r"^\s*USE (POWER|GROUND)\b")
diff_line = re.compile(r"^\s*ANTENNADIFFAREA\s+([\d.]+)")
gate_line = re.compile(r"^\s*ANTENNAGATEAREA\s+([\d.]+)")

lef = {}
supplies = set()
inside = False
current = None
with open(lane_lef) as stream:
    for line in stream:
        match = macro_start.match(line)
        if match:
            inside = match.group(1) == master_name
            current = None
            continue
        if not inside:
            continue
        match = pin_start.match(line)
        if match:
            current = match.group(1)
            lef[current] = {"diff": 0.0, "gate": 0.0}
            continue
        if current is None:
            continue
        if use_line.match(line):
            supplies.add(current)
        match = diff_line.match(line)
        if match:
            lef[current]["diff"] = max(lef[current]["diff"], float(match.group(1)))
        match = gate_line.match(line)
        if match:
            lef[current]["gate"] = max(lef[current]["gate"], float(match.group(1)))
for name in supplies:
    lef.pop(name, None)
if not lef:
    fail(f"no signal pin of {master_name} in {lane_lef}")

# ------------------------------------------------------------------------------
# The database's master
# ------------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
master = db.findMaster(master_name)
if master is None:
    fail(f"{top_odb} has no master {master_name}")

signal = {mterm.getName(): mterm for mterm in master.getMTerms()
          if mterm.getSigType() not in ("POWER", "GROUND")}
differ = sorted(set(signal) ^ set(lef))
if differ:
    fail(f"{len(differ)} pins differ between the database and the LEF, first {differ[0]}")

gates = 0
diffs = 0
for name, mterm in sorted(signal.items()):
    gate = max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0) \
        if mterm.hasDefaultAntennaModel() else 0.0
    if abs(gate - lef[name]["gate"]) > 1e-4:
        model = mterm.createDefaultAntennaModel()
        if lef[name]["gate"] > 0:
            model.addGateAreaEntry(lef[name]["gate"])
        gates += 1
    diff = max((area for area, _ in mterm.getDiffArea()), default=0.0)
    if diff > lef[name]["diff"] + 1e-4:
        fail(f"{name}: diffusion area {diff:.4f} in the database, {lef[name]['diff']:.4f} in the LEF")
    if lef[name]["diff"] > diff + 1e-4:
        mterm.addDiffAreaEntry(lef[name]["diff"])
        diffs += 1

odb.write_db(db, top_odb + ".tmp")
os.replace(top_odb + ".tmp", top_odb)
with_diff = sum(1 for name in lef if lef[name]["diff"] > 0)
print(f"lane_master_antenna: {master_name} in {top_odb}: {gates} pins take the LEF's gate area, "
      f"{diffs} its diffusion area; {with_diff} of {len(lef)} signal pins have one")
