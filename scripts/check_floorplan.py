import argparse
import re
import sys
from collections import Counter, defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed database")
parser.add_argument("--global-place", required=True, help="database after global placement, for the utilization count")
parser.add_argument("--chains", required=True, help="chain listing written by the stitch")
parser.add_argument("--utilization", type=float, default=54.0)
parser.add_argument("--tolerance", type=float, default=1.0)
arguments = parser.parse_args()

misses = []


def figure(name, value, good, text=""):
    print(f"{'ok  ' if good else 'MISS'} {name}: {value}{' ' + text if text else ''}")
    if not good:
        misses.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def polygon_area(points):
    return abs(sum(a.x() * b.y() - b.x() * a.y() for a, b in zip(points, points[1:] + points[:1]))) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


db, block = load(arguments.placed)
units = block.getDbUnitsPerMicron()
die = block.getDieAreaPolygon().getPoints()
xs = sorted({point.x() for point in die})
side = max(xs)
corner = xs[1]
notch = (corner, corner, side, side)
print(f"outline: L of {side / units:g} um with a {(side - corner) / units:g} um notch")

# utilization over the L
for label, path in (("global placement", arguments.global_place), ("placed", arguments.placed)):
    _, counted = load(path) if path != arguments.placed else (db, block)
    core = polygon_area(list(counted.getCoreAreaPolygon().getPoints()))
    used = sum(instance.getBBox().getDX() * instance.getBBox().getDY() for instance in counted.getInsts())
    share = 100 * used / core
    if label == "global placement":
        figure(f"utilization at {label}", f"{share:.2f}%", abs(share - arguments.utilization) <= arguments.tolerance,
               f"(target {arguments.utilization:g}% within {arguments.tolerance:g}, {used / units ** 2:.0f} of {core / units ** 2:.0f} um2)")
    else:
        print(f"     utilization {label}: {share:.2f}% (repair buffers included)")

# keep-outs
instances = list(block.getInsts())
macros = [instance for instance in instances if instance.getMaster().isBlock()]
cells = [instance for instance in instances if not instance.getMaster().isBlock()]
in_notch = [plain(cell.getName()) for cell in cells if overlaps(box(cell.getBBox()), notch)]
figure("cells in the notch", len(in_notch), not in_notch, " ".join(in_notch[:5]))

site = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
core_origin = min((row.getBBox().xMin(), row.getBBox().yMin()) for row in block.getRows())
channel = 10 * units
halo = round(1.08 * units)
for macro in macros:
    name = plain(macro.getName())
    area = box(macro.getBBox())
    orientation = macro.getOrient()
    figure(f"{name} orientation", orientation, orientation in ("R0", "MY"))
    on_grid = (area[0] - core_origin[0]) % site == 0 and (area[1] - core_origin[1]) % row_height == 0
    figure(f"{name} on the placement grid", f"({area[0] / units:g}, {area[1] / units:g})", on_grid)

    # the pins lie on the master's left edge, so R0 faces west and MY east
    if orientation == "R0":
        mouth = (area[0] - channel, area[1], area[0], area[3])
    else:
        mouth = (area[2], area[1], area[2] + channel, area[3])
    # arm banks face the inner corner, the staging pair faces the channel between them
    west_facing = orientation == "R0"
    if "u_stage_lo" in name or "u_stage_hi" in name:
        partner = next(other for other in macros if re.search(r"u_stage_(lo|hi)", plain(other.getName())) and other != macro)
        want_west = box(partner.getBBox())[0] < area[0]
    else:
        want_west = area[0] >= corner
    figure(f"{name} pin side", "west" if west_facing else "east", west_facing == want_west,
           "" if west_facing == want_west else "faces away from its logic")
    blocked = [plain(other.getName()) for other in macros if other != macro and overlaps(box(other.getBBox()), mouth)]
    outside = mouth[0] < core_origin[0] or overlaps(mouth, notch) or mouth[2] > side
    figure(f"{name} pin channel", "west" if orientation == "R0" else "east", not blocked and not outside,
           " ".join(blocked) + (" meets the edge" if outside else ""))

    ring = (area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo)
    crowding = [plain(cell.getName()) for cell in cells
                if overlaps(box(cell.getBBox()), ring) and cell.getMaster().getType() != "CORE_WELLTAP"]
    figure(f"{name} keep-out", len(crowding), not crowding, " ".join(crowding[:3]))

# arms and bump cells
arms = {"south": r"u_cmd_bank[0-3]|u_key_bank[01]", "west": r"u_cmd_bank[4-7]|u_key_bank[23]"}
for macro in macros:
    name = plain(macro.getName())
    area = box(macro.getBBox())
    if re.search(arms["south"], name):
        figure(f"{name} arm", "south", area[0] >= corner and area[3] <= corner)
    elif re.search(arms["west"], name):
        figure(f"{name} arm", "west", area[2] <= corner and area[1] >= corner)
    elif "u_stage" in name:
        figure(f"{name} at the south edge", f"{(area[1] - core_origin[1]) / units:g} um up", area[1] - core_origin[1] <= 5 * units)

bump_cell = 50 * units
holding = Counter(((area[0] + area[2]) // 2 // bump_cell, (area[1] + area[3]) // 2 // bump_cell)
                  for area in (box(macro.getBBox()) for macro in macros))
figure("macros in the fullest 50 um bump cell", max(holding.values()), max(holding.values()) <= 2)

# pin sides
expected = [(r"^(rsp|alc)_", "notch"), (r"^(cpl|db)_", "south"), (r".", "west")]
sides = Counter()
for port in block.getBTerms():
    name = port.getName()
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(port.getBPins())
    want = next(edge for pattern, edge in expected if re.search(pattern, name))
    if not pins:
        figure(f"{name} placed", "no", False)
        continue
    area = box(pins[0].getBBox())
    on = {"west": area[0] == 0, "south": area[1] == 0,
          "notch": (area[3] == corner and area[0] >= corner) or (area[2] == corner and area[1] >= corner)}
    sides[(want, on[want])] += 1
    if not on[want]:
        figure(f"{name} on the {want} edge", f"({area[0] / units:g}, {area[1] / units:g})", False)
for edge in ("notch", "south", "west"):
    print(f"     ports on the {edge} edge: {sides[(edge, True)]}")

# routing layers
tech = db.getTech()
top = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
clock_top = block.getMaxLayerForClock()
figure("top signal routing layer", top, block.getMaxRoutingLayer() <= 7)
figure("top clock routing layer", f"M{clock_top}", 0 < clock_top <= 7)
high_pins = [port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")
             for pin in port.getBPins() for shape in pin.getBoxes() if shape.getTechLayer().getRoutingLevel() > 7]
figure("signal ports above M7", len(high_pins), not high_pins)
supply_layers = {shape.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                 for wire in net.getSWires() for shape in wire.getWires() if not shape.isVia()}
figure("supply layers", " ".join(sorted(supply_layers)), {"M8", "M9"} <= supply_layers)

# scan chains, traced through the netlist
def group_of(iterm, cache={}):
    net = iterm.getNet()
    while net is not None:
        if net.getName() in cache:
            return cache[net.getName()]
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        instance = driver.getInst()
        name = plain(instance.getName())
        found = re.match(r"u_clk_ctrl\.u_mux_(g([0-3])|ring)\.", name)
        if found:
            group = 3 if found.group(1) == "ring" else int(found.group(2))
            cache[iterm.getNet().getName()] = group
            return group
        master = instance.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|HB|CKBUF)", master) else None
        if pin is None:
            return None
        net = instance.findITerm(pin).getNet()
    return None


def loads(net):
    """The pins that a net reaches, looking through buffers that repair put in."""
    found = []
    for term in net.getITerms():
        if term.isOutputSignal() or term.getSigType() in ("POWER", "GROUND"):
            continue
        master = term.getInst().getMaster().getName()
        if master.startswith("BUF") and not term.getInst().getName().startswith("scan_out_buffer"):
            found += loads(term.getInst().findITerm("Y").getNet())
        else:
            found.append(term)
    found += [("port", port.getName()) for port in net.getBTerms()]
    return found


scan_flops = {plain(instance.getName()): instance for instance in cells if instance.getMaster().getName().startswith("SDF")}
listed = {}
with open(arguments.chains) as listing:
    for line in listing:
        if line.startswith("#"):
            continue
        chain, group, length, *flops = line.split()
        listed[int(chain)] = (int(group), flops)

traced = {}
for chain in range(16):
    port = block.findBTerm(f"scan_in[{chain}]")
    order = []
    net = port.getNet() if port else None
    while net is not None:
        nexts = [term for term in loads(net) if not isinstance(term, tuple) and term.getMTerm().getName() == "SI"]
        if len(nexts) != 1:
            break
        flop = nexts[0].getInst()
        order.append(plain(flop.getName()))
        if len(order) > len(scan_flops):
            break
        net = flop.findITerm("QN").getNet()
    end = [term for term in loads(net) if not isinstance(term, tuple)] if net is not None else []
    reaches = any(term.getInst().getName().startswith("scan_out_buffer") and
                  any(load == ("port", f"scan_out[{chain}]") for load in loads(term.getInst().findITerm("Y").getNet()))
                  for term in end)
    traced[chain] = order
    groups = {group_of(scan_flops[name].findITerm("CLK")) for name in order if name in scan_flops}
    first_stage_last = bool(order) and re.search(r"sync[^.]*\.stage\[0\](_reg)?$", order[-1]) is not None
    listed_group, listed_flops = listed.get(chain, (None, []))
    good = reaches and groups == {chain // 4} and listed_group == chain // 4 and listed_flops == order and not first_stage_last
    figure(f"chain {chain}", f"group {sorted(groups)}, {len(order)} flops", good,
           ("" if reaches else "does not reach its scan_out; ") + ("" if listed_flops == order else "differs from the listing; ") +
           ("ends on a synchronizer's first stage" if first_stage_last else ""))

figure("chains", len(traced), len(traced) == 16 and len(listed) == 16)
per_group = defaultdict(list)
for chain, order in traced.items():
    per_group[chain // 4].append(len(order))
for group, lengths in sorted(per_group.items()):
    figure(f"group {group} chain lengths", " ".join(map(str, lengths)), len(lengths) == 4 and max(lengths) - min(lengths) <= 2)
stitched = Counter(name for order in traced.values() for name in order)
figure("scan flops in exactly one chain", f"{len(stitched)} of {len(scan_flops)}",
       set(stitched) == set(scan_flops) and max(stitched.values(), default=1) == 1)
plain_flops = sorted(plain(instance.getName()) for instance in cells if instance.getMaster().getName().startswith("DFF"))
figure("plain flops", len(plain_flops), all(re.match(r"u_clk_ctrl\.u_rst_(core|ring)_sync\.", name) for name in plain_flops),
       " ".join(plain_flops))

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
