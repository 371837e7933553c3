import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="abstract written by write_abstract_lef -bloat_occupied_layers")
parser.add_argument("shapes", help="outline and M8 and M9 straps of the database, written with it")
parser.add_argument("output")
arguments = parser.parse_args()

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(text):
    sys.exit(f"abstract_lef: {text}")


# statements accepted in each block of the raw abstract; anything else stops the script
STATEMENTS = {
    "top": [r"VERSION \S+ ;", r'BUSBITCHARS "\S+" ;', r'DIVIDERCHAR "\S+" ;', r"UNITS", r"MACRO \S+", r"END LIBRARY"],
    "units": [r"DATABASE MICRONS \d+ ;", r"END UNITS"],
    "macro": [rf"FOREIGN \S+ {NUMBER} {NUMBER} ;", r"FOREIGN \S+ ;", r"CLASS BLOCK ;", rf"ORIGIN {NUMBER} {NUMBER} ;",
              rf"SIZE {NUMBER} BY {NUMBER} ;", r"SYMMETRY( (X|Y|R90))+ ;", r"SITE \S+ ;", r"PIN \S+", r"OBS", r"END \S+"],
    "pin": [r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE) ;", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;",
            r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;", r"PORT", r"END \S+"],
    "port": [r"LAYER \S+ ;", rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", r"END"],
    "obs": [r"LAYER \S+ ;", rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", r"END"],
    "end": [],
}


def parse(path):
    abstract = {"header": [], "macro": None, "properties": [], "pins": [], "obs": {}, "units": None, "size": None}
    block = "top"
    pin = None
    layer = None
    with open(path) as lef:
        lines = lef.read().splitlines()
    for number, line in enumerate(lines, 1):
        statement = " ".join(line.split())
        if not statement or statement.startswith("#"):
            continue
        if not any(re.fullmatch(pattern, statement) for pattern in STATEMENTS[block]):
            fail(f"{path} line {number}: cannot parse '{line.strip()}' in a {block} block")
        words = statement.split()
        keyword = words[0]

        if block in ("top", "units"):
            if keyword == "MACRO":
                if abstract["macro"]:
                    fail(f"{path} line {number}: a second macro")
                abstract["macro"] = words[1]
                block = "macro"
            elif statement == "END LIBRARY":
                block = "end"
            else:
                abstract["header"].append(line)
                if keyword == "DATABASE":
                    abstract["units"] = int(words[2])
                block = {"UNITS": "units", "END": "top"}.get(keyword, block)

        elif block == "macro":
            if keyword == "PIN":
                pin = {"name": words[1], "lines": [line], "rects": []}
                block = "pin"
            elif keyword == "OBS":
                layer = None
                block = "obs"
            elif keyword == "END":
                if words[1] != abstract["macro"]:
                    fail(f"{path} line {number}: END {words[1]} closes macro {abstract['macro']}")
                block = "top"
            else:
                if keyword == "SIZE":
                    abstract["size"] = (words[1], words[3])
                abstract["properties"].append(line)

        elif block == "pin":
            pin["lines"].append(line)
            if keyword == "PORT":
                layer = None
                block = "port"
            elif keyword == "END":
                if words[1] != pin["name"]:
                    fail(f"{path} line {number}: END {words[1]} closes pin {pin['name']}")
                abstract["pins"].append(pin)
                block = "macro"

        else:
            if block == "port":
                pin["lines"].append(line)
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or abstract["units"] is None:
                    fail(f"{path} line {number}: RECT before any LAYER or UNITS")
                rect = tuple(round(float(value) * abstract["units"]) for value in words[1:5])
                if block == "port":
                    pin["rects"].append((layer, rect))
                else:
                    abstract["obs"].setdefault(layer, []).append(rect)
            else:
                block = "pin" if block == "port" else "macro"

    if block != "end":
        fail(f"{path}: ends inside a {block} block, without END LIBRARY")
    if abstract["units"] is None or abstract["macro"] is None or abstract["size"] is None:
        fail(f"{path}: no units, macro or size")
    return abstract


def read_shapes(path):
    units = None
    outline = None
    straps = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if words[:1] == ["units"] and len(words) == 2:
                units = int(words[1])
            elif words[:1] == ["outline"] and len(words) >= 10 and len(words) % 2 == 1:
                values = [int(value) for value in words[1:]]
                outline = list(zip(values[0::2], values[1::2]))
            elif words[:1] == ["strap"] and len(words) == 7 and words[2] in SUPPLY_LAYERS:
                straps.setdefault(words[1], []).append((words[2], tuple(int(value) for value in words[3:7])))
            else:
                fail(f"{path} line {number}: cannot parse '{line.strip()}'")
    if units is None or outline is None or not straps:
        fail(f"{path}: no units, outline or straps")
    if outline[0] == outline[-1]:
        outline = outline[:-1]
    return units, outline, straps


def rectangles(outline):
    """Cuts a rectilinear outline into horizontal bands and merges bands of equal extent."""
    edges = [(a, b) for a, b in zip(outline, outline[1:] + outline[:1]) if a[0] == b[0]]
    if any(a[1] != b[1] and a[0] != b[0] for a, b in zip(outline, outline[1:] + outline[:1])):
        fail("the outline is not rectilinear")
    ys = sorted({y for _, y in outline})
    bands = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == spans and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x_low, low, x_high, high) for low, high, spans in bands for x_low, x_high in spans]


def microns(value, units):
    places = len(str(units)) - 1
    return f"{value / units:.{places}f}".rstrip("0").rstrip(".")


def rect_line(rect, units, indent):
    return indent + "RECT " + " ".join(microns(value, units) for value in rect) + " ;"


abstract = parse(arguments.raw)
units, outline, straps = read_shapes(arguments.shapes)
if units != abstract["units"]:
    fail(f"database units {units} against {abstract['units']} in the abstract")
pieces = rectangles(outline)
width = max(x for x, _ in outline) - min(x for x, _ in outline)
height = max(y for _, y in outline) - min(y for _, y in outline)
if tuple(round(float(value) * units) for value in abstract["size"]) != (width, height):
    fail(f"abstract size {abstract['size']} is not the outline's bounding box")
missing = [layer for layer in SIGNAL_LAYERS if layer not in abstract["obs"]]
if missing:
    fail(f"the raw abstract obstructs no {' '.join(missing)}")

# supply pins
# write_abstract_lef gives the supplies only their M9 pins, so the M8 straps
# are added from the database's special wires.
supplies = {pin["name"]: pin for pin in abstract["pins"] if pin["name"] in ("VDD", "VSS")}
for net in ("VDD", "VSS"):
    if net not in supplies or net not in straps:
        fail(f"no {net} pin in the raw abstract or no {net} straps in the database")
    pin = supplies[net]
    for layer in SUPPLY_LAYERS:
        written = sorted(rect for shape_layer, rect in pin["rects"] if shape_layer == layer)
        drawn = sorted(rect for shape_layer, rect in straps[net] if shape_layer == layer)
        if written and written != drawn:
            fail(f"{net} pins on {layer} differ from the database's straps ({len(written)} against {len(drawn)})")
    if any(layer not in SUPPLY_LAYERS for layer, _ in pin["rects"]):
        fail(f"{net} has pins outside M8 and M9")
    lines = [line for line in pin["lines"] if line.split()[0] not in ("PORT", "LAYER", "RECT", "END")]
    lines.append("    PORT")
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines.extend(rect_line(rect, units, "        ") for _, rect in sorted(
            shape for shape in straps[net] if shape[0] == layer))
    lines.append("    END")
    lines.append(f"  END {net}")
    pin["lines"] = lines

output = list(abstract["header"])
output.append("")
output.append(f"MACRO {abstract['macro']}")
output.extend(abstract["properties"])
for pin in abstract["pins"]:
    output.extend(pin["lines"])

# obstructions and overlap over the L only
# The kit's technology LEF has its OVERLAP layer commented out. OpenROAD then
# warns (ODB-0176) and drops every obstruction that follows the undefined
# layer, so the OVERLAP shape comes last.
output.append("  OBS")
for layer in SIGNAL_LAYERS + ["OVERLAP"]:
    output.append(f"    LAYER {layer} ;")
    output.extend(rect_line(rect, units, "      ") for rect in pieces)
output.append("  END")
output.append(f"END {abstract['macro']}")
output.append("")
output.append("END LIBRARY")

with open(arguments.output, "w") as lef:
    lef.write("\n".join(output) + "\n")
print(f"{arguments.output}: {len(abstract['pins'])} pins, obstruction and overlap of {len(pieces)} rectangles "
      f"on {' '.join(SIGNAL_LAYERS)}, supply pins on {' '.join(SUPPLY_LAYERS)}")
