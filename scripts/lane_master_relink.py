# ==============================================================================
# lane_master_relink.py  The lane's current abstract in a routed top
# ==============================================================================

# Runs in 'openroad -python' (make top-relink). A top database keeps the
# lane's master as its first stage read it: pins, obstructions and antenna
# values. sign-off's antenna check reads the antenna values from there, and
# its macros check compares the master with the lane's LEF. Once the lane is
# routed after the top was placed, the two differ: top-run-48, placed and
# routed on the lane's clock-tree views, held obstructions from 4.8 um east of
# the lane's west edge, where the routed lane's begin at 4.175 um, and
# antenna values without the routed lane's input wires.
#
# The script reads LANE_LEF into a library of its own, moves each lane
# instance of TOP_ODB onto that library's master (the instances keep their
# places, pins and wires), removes the old master and rewrites TOP_ODB in
# place. It stops if the two masters' sizes or signal pin names differ, or if
# an instance cannot move. It does not judge whether the top's own wires
# keep clear of the new obstructions: sign-off's routing check does.
#
# Reading the top's DEF again on the new LEF would replace the master too,
# but DEF keeps no module: the flat database's names under modules then held
# a plain slash, which the timer reads as a path through missing cells.

import hashlib
import os
import shutil
import sys
import tempfile

import odb


def fail(message):
    print(f"lane_master_relink: {message}")
    sys.exit(1)


top_odb = os.environ.get("TOP_ODB", "")
lane_lef = os.environ.get("LANE_LEF", "")
master_name = os.environ.get("LANE_NAME", "levee_lane")
for path in (top_odb, lane_lef):
    if not path or not os.path.isfile(path):
        fail(f"{path or 'a file'} is missing (TOP_ODB, LANE_LEF)")


def signal_pins(master):
    return {mterm.getName() for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND")}


def obstructions(master):
    return sorted((box.getTechLayer().getName() if box.getTechLayer() else "via",
                   box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in master.getObstructions())


db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
old = db.findMaster(master_name)
if old is None:
    fail(f"{top_odb} has no master {master_name}")
old_lib = old.getLib().getName()

# The database names a library after its LEF's file name, and a relinked top
# holds a library of that name already: the LEF is read from a copy named
# after its content
libs_before = {lib.getName() for lib in db.getLibs()}
with open(lane_lef, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()[:12]
copy_dir = tempfile.mkdtemp(prefix="lane_relink_")
copy = os.path.join(copy_dir, f"{master_name}_{digest}.lef")
shutil.copyfile(lane_lef, copy)
if os.path.basename(copy) in libs_before:
    fail(f"{top_odb} holds a library of {lane_lef} as it is already")
odb.read_lef(db, copy)
shutil.rmtree(copy_dir)
new = None
for lib in db.getLibs():
    if lib.getName() in libs_before:
        continue
    found = lib.findMaster(master_name)
    if found is not None:
        new = found
if new is None:
    fail(f"{lane_lef} gave no new master {master_name}")

if (old.getWidth(), old.getHeight()) != (new.getWidth(), new.getHeight()):
    fail(f"sizes differ: {old.getWidth()} x {old.getHeight()} in the database, "
         f"{new.getWidth()} x {new.getHeight()} in the LEF")
differ = sorted(signal_pins(old) ^ signal_pins(new))
if differ:
    fail(f"{len(differ)} signal pins differ between the database and the LEF, first {differ[0]}")

changed = len(set(obstructions(old)) ^ set(obstructions(new)))
block = db.getChip().getBlock()
instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name
             and inst.getMaster().getLib().getName() == old_lib]
if not instances:
    fail(f"no instance of {master_name} in {top_odb}")
for inst in instances:
    if not inst.swapMaster(new):
        fail(f"{inst.getName()} could not move onto the LEF's master")
odb.dbMaster.destroy(old)
if len([lib for lib in db.getLibs() if lib.findMaster(master_name) is not None]) != 1:
    fail(f"more than one master {master_name} is left")

odb.write_db(db, top_odb + ".tmp")
os.replace(top_odb + ".tmp", top_odb)
print(f"lane_master_relink: {len(instances)} instances of {master_name} in {top_odb} take the master of "
      f"{lane_lef}; {changed} obstruction boxes differed")
