# ==============================================================================
# strict_antenna_pins.py  Top pins behind the strict antenna deck's markers
# ==============================================================================

# Runs in 'openroad -python' with STRICT_LYRDB (the report of make
# antenna-strict on the top's GDS), TOP_ODB, LANE_ODB and PINS_OUT. Each
# marker is a gate that the strict deck finds unprotected. A gate inside a
# lane's outline is found in the lane's database, and the lane input that
# drives it names the top pin (u_laneN/PORT). A gate of a top cell names
# that cell's inputs whose nets span over SPAN_UM and have no diode within
# NEAR_UM of the pin. Markers of the lane's own cell are counted and left.
# PINS_OUT gets a line for each pin, for the diodes of the top's repair
# stage (a round whose steps hold "strict", make top-strict); a report with
# no marker gives a list with no pin.

import collections
import os
import re
import sys

import odb


def fail(message):
    print(f"STRICT PINS FAIL: {message}")
    sys.exit(1)


paths = {name: os.environ.get(name, "") for name in ("STRICT_LYRDB", "TOP_ODB", "LANE_ODB")}
for name, path in paths.items():
    if not path or not os.path.isfile(path):
        fail(f"{name} names no file ({path})")
out = os.environ.get("PINS_OUT", "")
if not out:
    fail("PINS_OUT is not set")
span_um = float(os.environ.get("SPAN_UM", "100"))
near_um = float(os.environ.get("NEAR_UM", "10"))
diode = os.environ.get("DIODE", "sg13g2_antennanp")

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

text = open(paths["STRICT_LYRDB"]).read()
if "<items" not in text:
    fail("the report has no items section")
markers = []
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    category = re.search(r"<category>'?([^<']*)'?</category>", item)
    cell = re.search(r"<cell>([^<]*)</cell>", item)
    value = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
    if category is None or cell is None or value is None:
        fail("a marker without category, cell or polygon")
    points = [tuple(float(number) for number in pair.split(",")) for pair in value.group(1).split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    markers.append((category.group(1), cell.group(1), x, y))
if not markers:
    print("STRICT PINS the report holds no marker")

# ------------------------------------------------------------------------------
# Databases and a tile index of their cells
# ------------------------------------------------------------------------------


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def index(block, tile):
    tiles = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        for tx in range(box.xMin() // tile, box.xMax() // tile + 1):
            for ty in range(box.yMin() // tile, box.yMax() // tile + 1):
                tiles[(tx, ty)].append(inst)
    return tiles


def cell_at(tiles, tile, x, y):
    for inst in tiles.get((x // tile, y // tile), []):
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return inst
    return None


top = load(paths["TOP_ODB"])
lane = load(paths["LANE_ODB"])
dbu = top.getDbUnitsPerMicron()
tile = 20 * dbu
top_tiles = index(top, tile)
lane_tiles = index(lane, tile)
lanes = [inst for inst in top.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "levee_lane"]
if len(lanes) != 4:
    fail(f"the top holds {len(lanes)} lanes, not 4")
lane_box = lane.getDieArea()


def lane_local(inst, x, y):
    box = inst.getBBox()
    orient = inst.getOrient()
    if orient == "R0":
        return x - box.xMin(), y - box.yMin()
    if orient == "MY":
        return box.xMax() - x, y - box.yMin()
    if orient == "MX":
        return x - box.xMin(), box.yMax() - y
    if orient == "R180":
        return box.xMax() - x, box.yMax() - y
    fail(f"{inst.getName()} stands in orientation {orient}")


def pin_xy(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def span(net):
    boxes = [pin_xy(member) for member in net.getITerms()]
    boxes += [((b.getBBox().xMin() + b.getBBox().xMax()) // 2, (b.getBBox().yMin() + b.getBBox().yMax()) // 2)
              for b in net.getBTerms()]
    xs = [point[0] for point in boxes]
    ys = [point[1] for point in boxes]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def guarded(net, iterm):
    x, y = pin_xy(iterm)
    for member in net.getITerms():
        if member.getInst().getMaster().getName() != diode:
            continue
        dx, dy = pin_xy(member)
        if abs(dx - x) + abs(dy - y) <= near_um * dbu:
            return True
    return False


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

pins = {}
counts = collections.Counter()
for category, cell, x_um, y_um in markers:
    x = int(round(x_um * dbu))
    y = int(round(y_um * dbu))
    if cell != top.getName():
        counts["in the lane's own cell"] += 1
        continue
    owner = next((inst for inst in lanes if inst.getBBox().xMin() <= x <= inst.getBBox().xMax()
                  and inst.getBBox().yMin() <= y <= inst.getBBox().yMax()), None)
    if owner is not None:
        lx, ly = lane_local(owner, x, y)
        gate = cell_at(lane_tiles, tile, lx, ly)
        ports = []
        if gate is not None:
            for iterm in gate.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal() and net is not None:
                    ports += [bterm.getName() for bterm in net.getBTerms()]
        if not ports:
            counts["inside a lane, no lane input found"] += 1
            continue
        counts["inside a lane, at a lane input"] += 1
        for port in ports:
            iterm = owner.findITerm(port)
            if iterm is None or iterm.getNet() is None:
                fail(f"{owner.getName()}/{port} is on no top net")
            if not guarded(iterm.getNet(), iterm):
                pins[f"{owner.getName()}/{port}"] = iterm.getNet().getName()
        continue
    gate = cell_at(top_tiles, tile, x, y)
    if gate is None:
        counts["at the top, no cell found"] += 1
        continue
    counts["at a top cell"] += 1
    for iterm in gate.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if span(net) > span_um and not guarded(net, iterm):
            pins[f"{gate.getName()}/{iterm.getMTerm().getName()}"] = net.getName()

for reason, count in sorted(counts.items()):
    print(f"STRICT PINS {count:5d} markers {reason}")
with open(out, "w") as stream:
    stream.write(f"# Generated by scripts/strict_antenna_pins.py from {os.environ.get('PINS_SOURCE', paths['STRICT_LYRDB'])};\n")
    stream.write("# do not edit. PIN NET, for each pin that takes a diode beside it\n")
    for pin in sorted(pins):
        stream.write(f"{pin} {pins[pin]}\n")
print(f"STRICT PINS {len(pins)} pins written to {out}")
