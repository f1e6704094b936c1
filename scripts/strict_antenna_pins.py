# ==============================================================================
# strict_antenna_pins.py  Gate pins behind the strict antenna deck's markers
# ==============================================================================

# Runs in 'openroad -python' with STRICT_LYRDB (the report of
# scripts/antenna_strict.sh on a GDS), LEVEL (top or lane), LANE_ODB, TOP_ODB
# for the top, and PINS_OUT.
#
# The deck joins a net's shapes one metal at a time, and counts a metal's
# area against a gate unless a diffusion (a diode or a driver's drain) is
# joined to that gate by that metal and those below it. A gate's marker names
# the first metal over the ratio. For each marker, this script finds the gate
# (a cell, or a macro input within PIN_REACH_UM of the marker along the
# macro's edge) and, for each of its inputs, the sub-net that the routed
# database joins to it through that metal and those below, by overlap of the
# wires, vias and pin shapes of the net. Of the inputs whose sub-net holds
# no diffusion, the one with the most metal there is listed, for a diode
# beside it in its row, and so is every lane input on that sub-net, for a
# diode beside the lane's edge. At a top cell where no input reads so, the
# deck's marker stands: the input with the most metal there is listed. The router then joins most such diodes to
# their gate through the lowest metals; whether it did is read by running
# this script again on the new database with the same report.
#
#   LEVEL=lane: the lane's own GDS; every listed pin is a lane cell's input.
#   LEVEL=top:  the top's GDS. A marker in the lane's own cell is the lane's.
#     A marker on a lane's gate is the top's only where that gate's sub-net
#     in the lane reaches the lane's input pin: the top pin u_laneN/PORT is
#     then listed, unless the top's sub-net at that pin holds a diffusion.
#     A lane pin in a top sub-net counts as a diffusion where the lane joins
#     a diffusion to it through the same metals.
#
# PINS_OUT gets a line "PIN NET" for each pin; a report with no marker gives
# a list with no pin.

import collections
import os
import re
import sys

import odb


def fail(message):
    print(f"STRICT PINS FAIL: {message}")
    sys.exit(1)


level = os.environ.get("LEVEL", "top")
if level not in ("top", "lane"):
    fail(f"LEVEL is {level}, not top or lane")
needed = ["STRICT_LYRDB", "LANE_ODB"] + (["TOP_ODB"] if level == "top" else [])
paths = {name: os.environ.get(name, "") for name in needed}
for name, path in paths.items():
    if not path or not os.path.isfile(path):
        fail(f"{name} names no file ({path})")
out = os.environ.get("PINS_OUT", "")
if not out:
    fail("PINS_OUT is not set")
diode = os.environ.get("DIODE", "sg13g2_antennanp")
lane_name = os.environ.get("LANE_NAME", "levee_lane")
pin_reach_um = float(os.environ.get("PIN_REACH_UM", "2"))
# A sub-net with less metal than this cannot reach the ratio of 200 on any
# cell of the kit: over the smallest gate input (0.0975 um2), Metal2 of
# 0.2 um width needs about 100 um
min_metal_um = float(os.environ.get("MIN_METAL_UM", "20"))

# ------------------------------------------------------------------------------
# Markers: a gate polygon's centre and the lowest metal that it fails on
# ------------------------------------------------------------------------------

METALS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
VIAS = {"Via1": 2, "Via2": 3, "Via3": 4, "Via4": 5, "TopVia1": 6, "TopVia2": 7}


def rule_level(category):
    suffix = category.split("_", 1)[1] if "_" in category else ""
    if suffix in METALS:
        return METALS[suffix]
    if suffix in VIAS:
        return VIAS[suffix]
    if category in ("Ant.a", "Ant.c"):
        return 1
    return None


text = open(paths["STRICT_LYRDB"]).read()
if "<items" not in text:
    fail("the report has no items section")
gates = {}
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    category = re.search(r"<category>'?([^<']*)'?</category>", item)
    cell = re.search(r"<cell>([^<]*)</cell>", item)
    value = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
    if category is None or cell is None or value is None:
        fail("a marker without category, cell or polygon")
    metal = rule_level(category.group(1))
    if metal is None:
        fail(f"a marker of rule {category.group(1)}, which names no layer")
    points = [tuple(float(number) for number in pair.split(",")) for pair in value.group(1).split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    key = (cell.group(1), round(x, 3), round(y, 3))
    count, lowest = gates.get(key, (0, 99))
    gates[key] = (count + 1, min(lowest, metal))
markers = sum(count for count, _ in gates.values())
if not gates:
    print("STRICT PINS the report holds no marker")

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


lane_db = load(paths["LANE_ODB"])
lane = lane_db.getChip().getBlock()
top = load(paths["TOP_ODB"]).getChip().getBlock() if level == "top" else None
tech = lane_db.getTech()
routing = {layer.getName(): index + 1
           for index, layer in enumerate(layer for layer in tech.getLayers() if layer.getType() == "ROUTING")}
if sorted(routing.values()) != list(range(1, 8)) or any(routing.get(name) != index for name, index in METALS.items()):
    fail(f"the technology's routing layers are {sorted(routing)}, not Metal1 to TopMetal2")
dbu = lane.getDbUnitsPerMicron()


def layer_level(layer):
    name = layer.getName()
    if name in routing:
        return routing[name], True
    upper = layer.getUpperLayer()
    if upper is None or upper.getName() not in routing:
        fail(f"layer {name} is neither a metal nor a cut between metals")
    return routing[upper.getName()], False


def index(block, tile):
    tiles = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        for tx in range(box.xMin() // tile, box.xMax() // tile + 1):
            for ty in range(box.yMin() // tile, box.yMax() // tile + 1):
                tiles[(tx, ty)].append(inst)
    return tiles


TILE = 20 * dbu
lane_tiles = index(lane, TILE)
top_tiles = index(top, TILE) if top else None


def cell_at(tiles, x, y):
    """The cell under a point: a standard cell before a macro or lane."""
    found = [inst for inst in tiles.get((x // TILE, y // TILE), [])
             if inst.getBBox().xMin() <= x <= inst.getBBox().xMax()
             and inst.getBBox().yMin() <= y <= inst.getBBox().yMax()]
    found.sort(key=lambda inst: inst.getMaster().isBlock())
    return found[0] if found else None


# ------------------------------------------------------------------------------
# Sub-nets by metal: the shapes of a net that its wires, vias and pin shapes
# join through the metals up to a level
# ------------------------------------------------------------------------------


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def net_items(net):
    """Each item: (kind, [(level, is_metal, layer, box)], term)."""
    items = []
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    px, py = shape.point.getX(), shape.point.getY()
                    boxes = []
                    for box in via.getBoxes():
                        lvl, metal = layer_level(box.getTechLayer())
                        boxes.append((lvl, metal, box.getTechLayer().getName(),
                                      (box.xMin() + px, box.yMin() + py, box.xMax() + px, box.yMax() + py)))
                    items.append(("via", boxes, None))
                else:
                    lvl, metal = layer_level(shape.layer)
                    items.append(("wire", [(lvl, metal, shape.layer.getName(),
                                            (s.xMin(), s.yMin(), s.xMax(), s.yMax()))], None))
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() not in ("ROUTING", "CUT"):
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                lvl, metal = layer_level(layer)
                boxes.append((lvl, metal, layer.getName(),
                              (min(low.getX(), high.getX()), min(low.getY(), high.getY()),
                               max(low.getX(), high.getX()), max(low.getY(), high.getY()))))
        items.append(("term", boxes, iterm))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                lvl, metal = layer_level(box.getTechLayer())
                boxes.append((lvl, metal, box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        items.append(("term", boxes, bterm))
    return items


def components(net, top_level):
    """Groups of terms that the net's shapes join through metals up to top_level,
    each with the metal length (um) by layer in it."""
    items = net_items(net)
    nodes = []
    for number, (kind, boxes, term) in enumerate(items):
        highest = max((lvl for lvl, _, _, _ in boxes), default=0)
        for lvl, metal, layer, box in boxes:
            if lvl <= top_level and (metal or kind == "via"):
                nodes.append((number, layer, box, metal, kind == "via" and highest > top_level))
    parent = list(range(len(nodes)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    by_item = collections.defaultdict(list)
    for node, (number, _, _, _, _) in enumerate(nodes):
        by_item[number].append(node)
    for number, members in by_item.items():
        # a via's boxes join one another only where the via stands whole
        # below the level; a cut above the level joins nothing
        kind = items[number][0]
        joined = [node for node in members if nodes[node][3]] if kind == "via" and nodes[members[0]][4] else members
        for node in joined[1:]:
            parent[find(node)] = find(joined[0])
    by_layer = collections.defaultdict(list)
    for node, (_, layer, _, metal, _) in enumerate(nodes):
        if metal:
            by_layer[layer].append(node)
    for layer, members in by_layer.items():
        members.sort(key=lambda node: nodes[node][2][0])
        active = []
        for node in members:
            x0, y0, x1, y1 = nodes[node][2]
            active = [other for other in active if nodes[other][2][2] >= x0]
            for other in active:
                if nodes[other][2][1] <= y1 and y0 <= nodes[other][2][3]:
                    parent[find(node)] = find(other)
            active.append(node)
    groups = collections.defaultdict(set)
    for node, (number, _, _, _, _) in enumerate(nodes):
        groups[find(node)].add(number)
    result = []
    for numbers in groups.values():
        terms = [items[number][2] for number in numbers if items[number][0] == "term"]
        length = collections.Counter()
        for number in numbers:
            if items[number][0] == "wire":
                _, _, layer, (x0, y0, x1, y1) = items[number][1][0]
                length[layer] += max(x1 - x0, y1 - y0) / dbu
        result.append((terms, length))
    return result


def is_output(iterm):
    return iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT")


lane_port_cache = {}


def lane_port_diffusion(port, top_level):
    """Whether the lane joins a diffusion to its pin PORT through the metals
    up to top_level, and whether a gate is joined there."""
    key = (port, top_level)
    if key not in lane_port_cache:
        bterm = lane.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"the lane has no port {port} on a net")
        diffusion = False
        for terms, _ in components(bterm.getNet(), top_level):
            if any(isinstance(term, odb.dbBTerm) and term.getName() == port for term in terms):
                diffusion = any(isinstance(term, odb.dbITerm) and (is_output(term) or term.getInst().getMaster().getName() == diode)
                                for term in terms)
        lane_port_cache[key] = diffusion
    return lane_port_cache[key]


def protected(terms, top_level):
    """Whether a sub-net's terms hold a diffusion."""
    for term in terms:
        if not isinstance(term, odb.dbITerm):
            continue
        master = term.getInst().getMaster()
        if master.getName() == diode:
            return True
        if master.getName() == lane_name:
            if lane_port_diffusion(term.getMTerm().getName(), top_level):
                return True
        elif is_output(term):
            return True
    return False


def sub_net(iterm, top_level):
    net = iterm.getNet()
    name = term_name(iterm)
    for terms, length in components(net, top_level):
        if any(isinstance(term, odb.dbITerm) and term_name(term) == name for term in terms):
            return terms, length
    return [iterm], collections.Counter()


def gate_inputs(gate, x):
    """A cell's signal inputs; for a macro, the inputs within PIN_REACH_UM of x
    along its edge."""
    inputs = []
    for iterm in gate.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if gate.getMaster().isBlock():
            box = iterm.getBBox()
            if not (box.xMin() - pin_reach_um * dbu <= x <= box.xMax() + pin_reach_um * dbu):
                continue
        inputs.append(iterm)
    return inputs


def exposed(gate, x, metal, any_input=False):
    """The gate's input that the marker stands for: of the inputs whose sub-net
    through the marker's metal holds no diffusion and MIN_METAL_UM of metal or
    more, the one with the most metal in that sub-net (a marker is one gate
    polygon, so one input). With any_input, of all the gate's inputs."""
    best = None
    for iterm in gate_inputs(gate, x):
        terms, length = sub_net(iterm, metal)
        if not any_input and (protected(terms, metal) or sum(length.values()) < min_metal_um):
            continue
        if best is None or sum(length.values()) > sum(best[2].values()):
            best = (iterm, terms, length)
    return [best] if best else []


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


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

pins = {}
counts = collections.Counter()
notes = []
lanes = []
if top:
    lanes = [inst for inst in top.getInsts() if inst.getMaster().getName() == lane_name]
    if len(lanes) != 4:
        fail(f"the top holds {len(lanes)} lanes, not 4")
own_cell = lane_name if level == "lane" else top.getName()

for (cell, x_um, y_um), (count, metal) in sorted(gates.items()):
    x = int(round(x_um * dbu))
    y = int(round(y_um * dbu))
    if cell != own_cell:
        counts[f"in cell {cell}, not {own_cell}" if level == "lane" else "in the lane's own cell"] += count
        continue
    owner = None
    if level == "top":
        owner = next((inst for inst in lanes if inst.getBBox().xMin() <= x <= inst.getBBox().xMax()
                      and inst.getBBox().yMin() <= y <= inst.getBBox().yMax()), None)
    if owner is not None or level == "lane":
        lx, ly = lane_local(owner, x, y) if owner else (x, y)
        gate = cell_at(lane_tiles, lx, ly)
        if gate is None:
            fail(f"no lane cell under the marker at {x_um} {y_um}")
        listed = 0
        for iterm, terms, length in exposed(gate, lx, metal):
            if level == "lane":
                pins[term_name(iterm)] = iterm.getNet().getName()
                notes.append(f"{term_name(iterm)}: Metal{metal} sub-net "
                             + " ".join(f"{k} {v:.0f} um" for k, v in sorted(length.items())))
                listed += 1
                continue
            # the top's part: the lane input that the gate's sub-net reaches
            for term in terms:
                if not isinstance(term, odb.dbBTerm):
                    continue
                top_iterm = owner.findITerm(term.getName())
                if top_iterm is None or top_iterm.getNet() is None:
                    fail(f"{owner.getName()}/{term.getName()} is on no top net")
                top_terms, top_length = sub_net(top_iterm, metal)
                if protected(top_terms, metal):
                    continue
                pins[term_name(top_iterm)] = top_iterm.getNet().getName()
                notes.append(f"{term_name(top_iterm)}: Metal{metal} sub-net at the top "
                             + " ".join(f"{k} {v:.0f} um" for k, v in sorted(top_length.items()))
                             + f", lane gate {term_name(iterm)}")
                listed += 1
        where = "in a lane" if owner else "at a lane cell"
        counts[f"{where}, {'pins listed' if listed else 'no pin of this level listed'}"] += count
        continue
    gate = cell_at(top_tiles, x, y)
    if gate is None:
        fail(f"no top cell under the marker at {x_um} {y_um}")
    listed = 0
    found = exposed(gate, x, metal)
    reading = ""
    if not found:
        # The deck is the judge: where this reading finds no input exposed,
        # the input with the most metal through the failing metal takes the
        # diode
        found = exposed(gate, x, metal, any_input=True)
        reading = ", listed on the deck's marker alone"
    for iterm, terms, length in found:
        pins[term_name(iterm)] = iterm.getNet().getName()
        notes.append(f"{term_name(iterm)}: Metal{metal} sub-net "
                     + " ".join(f"{k} {v:.0f} um" for k, v in sorted(length.items())) + reading)
        listed += 1
        # a lane input on the same sub-net takes a diode too: beside the
        # lane's edge it stands clear of the logic, on the wire's far end
        for term in terms:
            if isinstance(term, odb.dbITerm) and term.getInst().getMaster().getName() == lane_name \
                    and term.getMTerm().getIoType() == "INPUT":
                pins[term_name(term)] = term.getNet().getName()
                notes.append(f"{term_name(term)}: on the sub-net of {term_name(iterm)}")
    counts[f"at a top cell, {'pins listed' if listed else 'no pin listed'}"] += count

for reason, count in sorted(counts.items()):
    print(f"STRICT PINS {count:5d} markers {reason}")
for note in sorted(set(notes)):
    print(f"STRICT PINS   {note}")
with open(out, "w") as stream:
    stream.write(f"# Generated by scripts/strict_antenna_pins.py (LEVEL={level}) from "
                 f"{os.environ.get('PINS_SOURCE', paths['STRICT_LYRDB'])};\n")
    stream.write("# do not edit. PIN NET, for each pin that takes a diode beside it\n")
    for pin in sorted(pins):
        stream.write(f"{pin} {pins[pin]}\n")
print(f"STRICT PINS {len(pins)} pins written to {out} ({markers} markers read)")
