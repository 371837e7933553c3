import argparse
import os
import re
import sys
import tempfile

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="final database that the views were written from")
parser.add_argument("--lef", required=True, help="abstract")
parser.add_argument("--lib", nargs="*", default=[], help="timing models, named rce_CORNER.lib")
parser.add_argument("--sdc", nargs="*", default=[], help="written constraints, named rce_MODE.sdc")
arguments = parser.parse_args()

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
technology = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef")
misses = []


def figure(name, good, text):
    print(f"{'ok  ' if good else 'MISS'} {name}: {text}")
    if not good:
        misses.append(name)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def cover(rects, inside, region):
    """Area of the union of rects that lies inside (or outside) region, on a grid of their edges."""
    xs = sorted({value for rect in rects + region for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects + region for value in (rect[1], rect[3])})
    total = 0
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
            hit = lambda rect: rect[0] < x < rect[2] and rect[1] < y < rect[3]
            if any(hit(rect) for rect in rects) and any(hit(rect) for rect in region) == inside:
                total += (x_high - x_low) * (y_high - y_low)
    return total


def read_abstract(lef, overlap):
    """Reads the abstract in a database of its own, on the kit's technology or on a copy with its OVERLAP layer."""
    db = odb.dbDatabase.create()
    path = technology
    if overlap:
        with open(technology) as source:
            text = source.read()
        text, count = re.subn(r"^#(LAYER OVERLAP\n)#(\s*TYPE OVERLAP ;\n)#(END OVERLAP)", r"\1\2\3", text, flags=re.M)
        if count != 1:
            sys.exit(f"views_check: no commented OVERLAP layer in {technology}")
        handle, path = tempfile.mkstemp(suffix=".lef")
        with os.fdopen(handle, "w") as copy:
            copy.write(text)
    odb.read_lef(db, path)
    if overlap:
        os.remove(path)
    odb.read_lef(db, lef)
    master = db.findMaster("rce")
    if master is None:
        sys.exit(f"views_check: {lef} gives no macro rce")
    return master


def obstructions(master):
    found = {}
    for shape in master.getObstructions():
        layer = shape.getTechLayer()
        found.setdefault(layer.getName() if layer else "none", []).append(box(shape))
    return found


def pin_shapes(master):
    found = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                shapes.add((shape.getTechLayer().getName(), box(shape)))
        found[mterm.getName()] = (mterm.getSigType(), shapes)
    return found


# the database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
die = block.getDieAreaPolygon().getPoints()
outline = [(point.x(), point.y()) for point in die]
units = block.getDbUnitsPerMicron()
bounds = box(block.getDieArea())
xs = sorted({x for x, _ in outline})
ys = sorted({y for _, y in outline})
# the L as rectangles on the grid of its corners
region = []
for x_low, x_high in zip(xs, xs[1:]):
    for y_low, y_high in zip(ys, ys[1:]):
        x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
        inside = False
        for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
            if ax == bx and ax > x and min(ay, by) < y < max(ay, by):
                inside = not inside
        if inside:
            region.append((x_low, y_low, x_high, y_high))
outline_area = sum(area(rect) for rect in region)
notch_area = area(bounds) - outline_area
print(f"outline: L of {outline_area / units ** 2:,.0f} um2 in a {bounds[2] / units:g} um bounding box, "
      f"notch {notch_area / units ** 2:,.0f} um2")

expected_pins = {}
for bterm in block.getBTerms():
    shapes = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.add((shape.getTechLayer().getName(), box(shape)))
    expected_pins[bterm.getName()] = (bterm.getSigType(), shapes)
for net in ("VDD", "VSS"):
    straps = set()
    for swire in block.findNet(net).getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() in SUPPLY_LAYERS:
                straps.add((shape.getTechLayer().getName(), box(shape)))
    expected_pins[net] = (expected_pins[net][0], straps)

# abstract on the kit's technology
master = read_abstract(arguments.lef, overlap=False)
size = (master.getWidth(), master.getHeight())
figure("abstract size", size == (bounds[2] - bounds[0], bounds[3] - bounds[1]),
       f"{size[0] / units:g} by {size[1] / units:g} um")
found = obstructions(master)
for layer in SIGNAL_LAYERS:
    rects = found.get(layer, [])
    covered = cover(rects, True, region)
    figure(f"obstruction {layer}", covered == outline_area,
           f"{len(rects)} rectangles, {covered / units ** 2:,.0f} of {outline_area / units ** 2:,.0f} um2 of the L")
for layer, rects in sorted(found.items()):
    outside = cover(rects, False, region)
    figure(f"notch {layer}", outside == 0, f"{outside / units ** 2:,.1f} um2 of obstruction outside the L")
extra = sorted(set(found) - set(SIGNAL_LAYERS))
figure("obstruction layers", not extra, f"only {' '.join(SIGNAL_LAYERS)}" if not extra else f"also {' '.join(extra)}")

pins = pin_shapes(master)
missing = sorted(set(expected_pins) - set(pins))
unknown = sorted(set(pins) - set(expected_pins))
moved = sorted(name for name in set(pins) & set(expected_pins) if pins[name] != expected_pins[name])
figure("pins", not (missing or unknown or moved),
       f"{len(pins)} pins, {len(missing)} missing, {len(unknown)} not in the database, "
       f"{len(moved)} with other shapes, layers or use" + (f" ({' '.join((missing + unknown + moved)[:5])})"
                                                          if missing or unknown or moved else ""))
inside = [name for name, (_, shapes) in pins.items() if cover([rect for _, rect in shapes], False, region) > 0]
figure("notch pins", not inside, f"{len(inside)} of {len(pins)} pins with shapes outside the L" + (f" ({' '.join(sorted(inside)[:5])})" if inside else ""))
for net in ("VDD", "VSS"):
    shapes = pins.get(net, (None, set()))[1]
    count = lambda found: ", ".join(f"{sum(1 for shape in found if shape[0] == layer)} on {layer}" for layer in SUPPLY_LAYERS)
    figure(f"supply {net}", shapes == expected_pins[net][1] and all(
        any(shape[0] == layer for shape in shapes) for layer in SUPPLY_LAYERS),
        f"{count(shapes)}, against the database's straps, {count(expected_pins[net][1])}")

# overlap, on a copy of the technology that defines the layer
found = obstructions(read_abstract(arguments.lef, overlap=True)).get("OVERLAP", [])
covered = cover(found, True, region)
outside = cover(found, False, region)
figure("overlap", covered == outline_area and outside == 0,
       f"{len(found)} rectangles, {covered / units ** 2:,.0f} um2 of the L, {outside / units ** 2:,.0f} um2 outside it")

# timing models, read back
if arguments.lib:
    import openroad

    liberty = openroad.Tech()
    session = openroad.Design(liberty)
for path in arguments.lib:
    corner = re.fullmatch(r"rce_(\w+)\.lib", os.path.basename(path))
    with open(path) as lib:
        head = [next(lib, "") for _ in range(4)]
    name = corner and re.match(rf"library \(rce_{corner.group(1)}\) {{", head[0])
    estimate = any(re.fullmatch(r"\s*/\* estimate: .+ \*/\s*", line) for line in head[1:])
    try:
        liberty.readLiberty(path)
        cells = int(session.evalTclString(f"llength [get_lib_cells -quiet rce_{corner.group(1)}/rce]")) if name else 0
        read = f"read back with {cells} cell rce"
    except RuntimeError as error:
        cells = 0
        read = f"not read ({error})"
    figure(f"model {os.path.basename(path)}", bool(name and estimate and cells == 1),
           f"library line '{head[0].strip()}', estimate line {'found' if estimate else 'missing'}, {read}")

# written constraints
for path in arguments.sdc:
    with open(path) as sdc:
        text = sdc.read()
    drivers = len(re.findall(r"^\s*set_driving_cell\b", text, flags=re.M))
    clocks = len(re.findall(r"^\s*create_clock\b", text, flags=re.M))
    figure(f"constraints {os.path.basename(path)}", drivers == 0 and clocks > 0,
           f"{clocks} clocks, {drivers} set_driving_cell")

if misses:
    print(f"views check: {len(misses)} misses: {' '.join(misses)}")
    sys.exit(1)
print("views check: every view passes")
