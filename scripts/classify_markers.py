# Classes of the router's check markers

import collections
import re
import sys

import odb

# The router's check works in tiles of 7 gcells and reads the shapes up to 2 um (2,000 dbu) beyond
# each tile. Its markers near the lines 2 um beyond the tile borders move when the gcells change,
# so the distance of each marker to those lines is written out.
TILE_GCELLS = 7
TILE_REACH = 2000

# Shapes of a marker's nets are looked for this far from its box, in dbu, which covers the
# widest end-of-line keep-out of the technology (50 nm on M6 and M7).
REACH = 60

BIN = 2000

HEADER = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\tsrcs:((?: (?:net|inst|iterm|bterm):\S+| obstruction: ?)*)")
BOX = re.compile(r"\tbbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - \((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer (\S+)")

ORIENT = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
          "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}

PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
         odb.dbWireDecoder.VWIRE)

WIRE_RECT = 14
WIRE_OPERAND = 11


def read_markers(path, dbu):
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    markers = []
    index = 0
    while index < len(lines):
        header = HEADER.fullmatch(lines[index])
        sources = SOURCES.fullmatch(lines[index + 1]) if index + 1 < len(lines) else None
        if header is None or sources is None:
            bad = index if header is None else index + 1
            line = lines[bad] if bad < len(lines) else "the end of the file"
            raise SystemExit(f"classify_markers: cannot read line {bad + 1} of {path}: {line!r}")
        index += 2
        if index < len(lines) and lines[index].startswith("\tcomment: "):
            index += 1
        box = BOX.fullmatch(lines[index]) if index < len(lines) else None
        if box is None:
            line = lines[index] if index < len(lines) else "the end of the file"
            raise SystemExit(f"classify_markers: cannot read line {index + 1} of {path}: {line!r}")
        index += 1
        markers.append({"rule": header[1], "sources": sources[1].split(),
                        "box": tuple(round(float(box[i]) * dbu) for i in range(1, 5)),
                        "layer": box[5]})
    return markers


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def via_shapes(via, x, y):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_shapes(wire):
    # Patches are read from the raw wire data, because the decoder's getRect has no Python binding
    patches = []
    for position in range(wire.length()):
        if wire.getOpcode(position) & 0x0F == WIRE_RECT:
            offsets = [wire.getData(position + i) for i in range(4)]
            if any(wire.getOpcode(position + i) & 0x0F != WIRE_OPERAND for i in (1, 2, 3)):
                raise SystemExit("classify_markers: patch without its three offsets")
            patches.append(offsets)
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    taken = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in PATHS:
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()[:3]
            half = layer.getWidth() // 2
            if point is not None and point[:2] != (x, y):
                (x0, y0, e0), (x1, y1, e1) = point, (x, y, extension)
                start = half if e0 is None else e0
                end = half if e1 is None else e1
                if x0 == x1:
                    low, high = sorted(((y0, start), (y1, end)))
                    shapes.append((layer.getName(), (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]), "wire"))
                else:
                    low, high = sorted(((x0, start), (x1, end)))
                    shapes.append((layer.getName(), (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half), "wire"))
            point = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for via_layer, box in via_shapes(via, point[0], point[1]):
                shapes.append((via_layer, box, "via " + via.getName()))
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            point = (point[0], point[1], None)
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = patches[taken]
            taken += 1
            shapes.append((layer.getName(), (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), "patch"))
    if taken != len(patches):
        raise SystemExit(f"classify_markers: decoded {taken} of {len(patches)} patches")
    return shapes


def place(inst, box):
    a, b, c, d = ORIENT[inst.getOrient()]
    ox, oy = inst.getOrigin()
    xs = [a * x + b * y for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    ys = [c * x + d * y for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    return (min(xs) + ox, min(ys) + oy, max(xs) + ox, max(ys) + oy)


def cell_kind(master):
    kind = master.getType()
    if kind == "CORE_SPACER":
        return "fill cell"
    if kind == "CORE_WELLTAP":
        return "tap cell"
    if master.isBlock():
        return "macro"
    return "cell"


def cell_shapes(inst):
    master = inst.getMaster()
    kind = cell_kind(master)
    shapes = []
    for mterm in master.getMTerms():
        net = inst.findITerm(mterm.getName()).getNet()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    shapes.append((box.getTechLayer().getName(), place(inst, box), f"{kind} pin",
                                   net.getName() if net else inst.getName() + "/" + mterm.getName()))
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            shapes.append((box.getTechLayer().getName(), place(inst, box), f"{kind} obstruction", inst.getName()))
    return shapes


def supply_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes += [(layer, rect, "supply via") for layer, rect in via_shapes(via, x, y)]
            else:
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "supply wire"))
    return shapes


def bins_of(box, margin):
    return {(i, j) for i in range((box[0] - margin) // BIN, (box[2] + margin) // BIN + 1)
            for j in range((box[1] - margin) // BIN, (box[3] + margin) // BIN + 1)}


def tile_lines(values):
    # Lines 2 um either side of each tile border of the router's check
    borders = values[::TILE_GCELLS] + [values[-1]]
    return sorted({border + side for border in borders for side in (-TILE_REACH, TILE_REACH)})


def line_distance(low, high, lines):
    return min(0 if low <= line <= high else min(abs(low - line), abs(high - line)) for line in lines)


def count_of(count, noun):
    if count == 0:
        return ""
    words = {1: "one", 2: "two"}
    return f"{words.get(count, count)} {noun}" + ("s" if count > 1 else "")


def classify(owners, others, supply):
    nets = sorted(owners)
    kinds = sorted({kind.split()[0] if kind.startswith("via") else kind
                    for shapes in owners.values() for kind in shapes})
    if any(not shapes for shapes in owners.values()):
        return "a source net without a shape at the marker"
    foreign = sorted({kind for kind, _ in others})
    if foreign:
        return "signal wiring and " + ", ".join(foreign)
    powered = len([net for net in nets if net in supply])
    groups = [count_of(powered, "supply net"), count_of(len(nets) - powered, "signal net")]
    group = " and ".join(part for part in groups if part)
    return f"{group}: {', '.join(kinds)}"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: openroad -python classify_markers.py DATABASE MARKER_REPORT TABLE")
    database, report, table = sys.argv[1:]

    # Read the database and the markers
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    markers = read_markers(report, dbu)
    print(f"classify_markers: {len(markers)} markers in {report}")
    if not markers:
        raise SystemExit("classify_markers: no marker to classify")

    # Index the cells and supply shapes near the markers
    wanted = set()
    for marker in markers:
        wanted |= bins_of(marker["box"], REACH)
    near = collections.defaultdict(list)
    for inst in block.getInsts():
        box = inst.getBBox()
        for key in bins_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), 0) & wanted:
            near[key].append(("cell", inst))
    print(f"classify_markers: cells indexed in {len(wanted)} bins")
    supply = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for layer, box, kind in supply_shapes(net):
                for key in bins_of(box, 0) & wanted:
                    near[key].append(("supply", (layer, box, kind, net.getName())))
            supply.add(net.getName())
    print(f"classify_markers: supply shapes indexed for {', '.join(sorted(supply))}")

    # Read the check's tiles from the gcell grid
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("classify_markers: the database has no gcell grid")
    lines_x = tile_lines(list(grid.getGridX()))
    lines_y = tile_lines(list(grid.getGridY()))

    # Find the objects at each marker
    wires = {}
    rows = []
    for number, marker in enumerate(markers, 1):
        box = marker["box"]
        layer = marker["layer"]
        owners = {}
        for source in marker["sources"]:
            kind, _, name = source.partition(":")
            if kind != "net":
                owners[source] = [kind + " source"]
                continue
            net = block.findNet(name) or block.findNet(name.replace("\\", ""))
            if net is None:
                raise SystemExit(f"classify_markers: marker source {source} is not a net")
            if name not in wires:
                wires[name] = wire_shapes(net.getWire()) if net.getWire() else []
                for inst_term in net.getITerms():
                    wires[name] += [shape[:3] for shape in cell_shapes(inst_term.getInst())
                                    if shape[3] == net.getName() and shape[2].endswith("pin")]
                if net.getSigType() in ("POWER", "GROUND"):
                    wires[name] += supply_shapes(net)
            shapes = [(distance(rect, box), kind) for shape_layer, rect, kind in wires[name]
                      if shape_layer == layer and distance(rect, box) <= REACH]
            closest = min((gap for gap, _ in shapes), default=None)
            owners[name] = sorted({kind for gap, kind in shapes if gap == closest or gap == 0})
        others = []
        seen = set()
        owned = {name.replace("\\", "") for name in owners}
        for key in bins_of(box, 1):
            for kind, item in near[key]:
                if kind == "cell":
                    if item.getName() in seen:
                        continue
                    seen.add(item.getName())
                    candidates = cell_shapes(item)
                else:
                    candidates = [item]
                for shape_layer, rect, shape_kind, owner in candidates:
                    if shape_layer == layer and distance(rect, box) <= 1 and owner.replace("\\", "") not in owned:
                        others.append((shape_kind, owner))
        edge = min(line_distance(box[0], box[2], lines_x), line_distance(box[1], box[3], lines_y))
        rows.append((marker, classify(owners, others, supply), owners, others, edge))
        if number % 200 == 0 or number == len(markers):
            print(f"classify_markers: {number} of {len(markers)} markers classified")

    # Write one line per marker
    with open(table, "w") as output:
        output.write("# Generated by scripts/classify_markers.py from the router's check; do not edit.\n")
        output.write("# rule\tlayer\tx1\ty1\tx2\ty2\tclass\tobjects\tdistance to a tile line (um)\n")
        for marker, label, owners, others, edge in rows:
            objects = "; ".join(f"{name}: {', '.join(kinds) or 'none'}" for name, kinds in owners.items())
            if others:
                objects += "; " + ", ".join(f"{kind} {owner}" for kind, owner in sorted(set(others)))
            coordinates = "\t".join(f"{value / dbu:.4f}" for value in marker["box"])
            output.write(f"{marker['rule']}\t{marker['layer']}\t{coordinates}\t{label}\t{objects}\t{edge / dbu:.3f}\n")

    # Report the classes
    print("classify_markers: markers by class")
    for label, count in collections.Counter(row[1] for row in rows).most_common():
        print(f"  {count:6d}  {label}")
    print("classify_markers: markers by class and rule")
    for (label, rule), count in sorted(collections.Counter((row[1], row[0]["rule"]) for row in rows).items()):
        print(f"  {count:6d}  {label}, {rule}")
    print("classify_markers: markers by rule and layer")
    for (rule, layer), count in sorted(collections.Counter((row[0]["rule"], row[0]["layer"]) for row in rows).items()):
        print(f"  {count:6d}  {rule} {layer}")
    far = max(row[4] for row in rows)
    print(f"classify_markers: farthest marker from a tile line: {far / dbu:.3f} um")


main()
