import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--macro", default=r"fakeregfile_.*", help="pattern of the macro cells")
parser.add_argument("--width", type=float, default=0.044, help="least horizontal width of M4, um")
parser.add_argument("--space", type=float, default=0.040, help="least horizontal spacing of M4, um")
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--list", type=int, default=20, help="misses printed one a line")
arguments = parser.parse_args()

# Pin shapes count as metal beside the drawn layer, since the macro's pins
# stand for its own M4.
M4 = (40, 0)
M4_PIN = (40, 251)
M4_LABEL = (40, 2)
# neighbours are looked for this far along the track
REACH = 1.0
# GDS orientations in DEF names; a macro turned by 90 degrees has no M4 pins along a track
ORIENTATIONS = {"r0": "N", "m90": "FN", "m0": "FS", "r180": "S"}


def fail(text):
    print(f"macro pins check: {text}")
    sys.exit(1)


layout = db.Layout()
layout.read(arguments.gds)
dbu = layout.dbu
top = layout.top_cell()
layers = {name: layout.find_layer(*number) for name, number in (("drawn", M4), ("pin", M4_PIN), ("label", M4_LABEL))}
if layers["pin"] is None or layers["label"] is None:
    fail(f"{arguments.gds} has no M4 pin shapes or labels")

# signal and supply shapes of each macro cell, in its own coordinates
masters = {}
for cell in layout.each_cell():
    if not re.fullmatch(arguments.macro, cell.name):
        continue
    boxes = [shape.box for shape in cell.shapes(layers["pin"]).each() if shape.is_box()]
    if len(boxes) != cell.shapes(layers["pin"]).size():
        fail(f"{cell.name} has M4 pin shapes that are not rectangles")
    signals = {}
    for text in cell.shapes(layers["label"]).each():
        if not text.is_text() or text.text_string in arguments.supplies:
            continue
        point = db.Point(text.text.x, text.text.y)
        holding = [box for box in boxes if box.contains(point)]
        if len(holding) != 1:
            fail(f"{cell.name} label {text.text_string} lies in {len(holding)} pin shapes")
        signals[text.text_string] = holding[0]
    if not signals:
        fail(f"{cell.name} has no labelled signal pin")
    supply = [box for box in boxes if box not in signals.values()]
    masters[cell.cell_index()] = (cell.name, signals, supply)

instances = [instance for instance in top.each_inst() if instance.cell_index in masters]
if not instances:
    fail(f"{arguments.gds} places no cell matching {arguments.macro}")

results = []
for instance in instances:
    name, signals, supply = masters[instance.cell_index]
    transform = instance.cplx_trans
    code = str(instance.trans).split()[0]
    if code not in ORIENTATIONS:
        fail(f"{name} at {instance.dbbox()} is rotated ({code}), so its pins do not run along M4")
    outline = instance.dbbox()
    place = f"{name} ({outline.left:.3f}, {outline.bottom:.3f}) {ORIENTATIONS[code]}"
    supply_region = db.Region([box.transformed(transform) for box in supply])
    signal_region = db.Region([box.transformed(transform) for box in signals.values()])

    for pin, box in sorted(signals.items()):
        shape = box.transformed(transform)
        reach = round(REACH / dbu)
        window = db.Box(shape.left - reach, shape.bottom, shape.right + reach, shape.top)
        metal = db.Region()
        for kind in ("drawn", "pin"):
            if layers[kind] is not None:
                metal += db.Region(top.begin_shapes_rec_touching(layers[kind], window))
        spans = sorted((polygon.bbox().left, polygon.bbox().right) for polygon in (metal & db.Region(window)).merged().each())
        centre = shape.center().x
        index = [i for i, (left, right) in enumerate(spans) if left <= centre <= right]
        if len(index) != 1:
            fail(f"{place} {pin}: the pin is not found in the merged metal")
        i = index[0]
        left, right = spans[i]
        width = (right - left) * dbu

        # a span that reaches another pin of the macro is a short, whatever its width
        others = (supply_region + signal_region) - db.Region(shape)
        shorted = not (db.Region(db.Box(left, shape.bottom, right, shape.top)) & others).is_empty()

        routed = layers["drawn"] is not None and not top.begin_shapes_rec_touching(layers["drawn"], shape).at_end()
        access = "routed" if routed else "pin alone"

        # nearest neighbours on each side along the track
        gaps = []
        for neighbour in ([spans[i - 1]] if i > 0 else []) + ([spans[i + 1]] if i + 1 < len(spans) else []):
            gap = (neighbour[0] - right if neighbour[0] >= right else left - neighbour[1]) * dbu
            probe = db.Region(db.Box(neighbour[0], shape.bottom, neighbour[1], shape.top))
            if not (probe & supply_region).is_empty():
                kind = "supply strip"
            elif not (probe & signal_region).is_empty():
                kind = "signal pin"
            else:
                kind = "wire"
            gaps.append((gap, kind))
        gap, kind = min(gaps) if gaps else (None, None)
        results.append((place, pin, width, access, gap, kind, shorted))

narrow = [row for row in results if row[2] < arguments.width - 1e-9]
close = [row for row in results if row[4] is not None and row[4] < arguments.space - 1e-9]
shorts = [row for row in results if row[6]]

print(f"{arguments.gds}: {len(instances)} macros, {len(results)} signal pins")
print(f"{'macro (x, y) orientation':<44} {'pins':>5} {'narrow':>7} {'close':>6} {'shorts':>7}")
per_place = collections.Counter(row[0] for row in results)
for place in sorted(per_place):
    print(f"{place:<44} {per_place[place]:>5} {sum(row[0] == place for row in narrow):>7} "
          f"{sum(row[0] == place for row in close):>6} {sum(row[0] == place for row in shorts):>7}")
print(f"width under {arguments.width} um: {len(narrow)} pins, by access: "
      + (", ".join(f"{key} {count}" for key, count in sorted(collections.Counter(row[3] for row in narrow).items())) or "none"))
print(f"spacing under {arguments.space} um: {len(close)} pins, by neighbour: "
      + (", ".join(f"{key} {count}" for key, count in sorted(collections.Counter(row[5] for row in close).items())) or "none"))
print(f"pins whose metal reaches another pin: {len(shorts)}")
print(f"{'access':<12} {'pins':>5} {'least width':>12} {'least spacing':>14}")
for access in ("routed", "pin alone"):
    rows = [row for row in results if row[3] == access]
    if rows:
        spaces = [row[4] for row in rows if row[4] is not None]
        print(f"{access:<12} {len(rows):>5} {min(row[2] for row in rows):>12.3f} {min(spaces) if spaces else float('nan'):>14.3f}")

missed = [row for row in results if row in narrow or row in close or row in shorts]
for place, pin, width, access, gap, kind, shorted in missed[:arguments.list]:
    gap_text = f"spacing {gap:.3f} um to a {kind}" if gap is not None else "no neighbour"
    print(f"MISS {place} {pin}: width {width:.3f} um ({access}), {gap_text}{', reaches another pin' if shorted else ''}")

if missed:
    print(f"macro pins check failed: {len(narrow)} narrow, {len(close)} close, {len(shorts)} shorted")
    sys.exit(1)
print("macro pins check passed")
