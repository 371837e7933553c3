import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

import odb

misses = []


def figure(name, value, good, text=""):
    print(f"{'ok  ' if good else 'MISS'} {name}: {value}{' ' + text if text else ''}")
    if not good:
        misses.append(name)


def note(text):
    print(f"     {text}")


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"MISS database: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"MISS database: {path} holds no block")
    return block


def area(instance):
    box = instance.getBBox()
    return box.getDX() * box.getDY()


# fill and decap cells are both spacers in the kit's LEF
def kind(instance):
    master = instance.getMaster()
    if master.isBlock():
        return "macro"
    return {"CORE_WELLTAP": "tap", "CORE_SPACER": "filler"}.get(master.getType(), "logic")


def flavour(instance):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", instance.getMaster().getName())
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found.group(1)] if found else None


# vt mix
def vt(arguments):
    block = load(arguments.database)
    units = block.getDbUnitsPerMicron() ** 2
    cells = [instance for instance in block.getInsts() if kind(instance) == "logic"]
    if not cells:
        raise SystemExit("MISS vt: no logic cells in the database")
    count = Counter(flavour(cell) for cell in cells)
    cell_area = Counter()
    for cell in cells:
        cell_area[flavour(cell)] += area(cell)
    unknown = sorted({cell.getMaster().getName() for cell in cells if flavour(cell) is None})
    figure("cells of no known threshold", len(unknown), not unknown, " ".join(unknown[:5]))

    total_area = sum(cell_area.values())
    for name in ("LVT", "RVT", "SLVT"):
        note(f"{name:4} {count[name]:6} cells ({100 * count[name] / len(cells):5.2f}%), "
             f"{cell_area[name] / units:9.1f} um2 ({100 * cell_area[name] / total_area:5.2f}% of cell area)")
    share = 100 * count["SLVT"] / len(cells)
    figure("SLVT share of cells", f"{share:.2f}%", share <= arguments.limit,
           f"({count['SLVT']} of {len(cells)}, limit {arguments.limit:g}%)")


# hold buffers
def hold(arguments):
    block = load(arguments.database)
    units = block.getDbUnitsPerMicron() ** 2
    cells = [instance for instance in block.getInsts() if kind(instance) == "logic"]
    if not cells:
        raise SystemExit("MISS hold: no logic cells in the database")
    cell_area = sum(area(cell) for cell in cells)

    # Hold buffers: what repair_timing -hold inserts (hold<N>), the ECO's hold
    # mend (hold_mend_<N>), and every HB delay cell, which the flow uses for
    # hold alone, whatever its name.
    named = re.compile(r"(^|[./])hold(_mend_)?\d+$")
    buffers = [cell for cell in cells
               if named.search(cell.getName()) or cell.getMaster().getName().startswith("HB")]
    buffer_area = sum(area(cell) for cell in buffers)
    masters = Counter(cell.getMaster().getName() for cell in buffers)
    note(f"{len(buffers)} hold buffers of {len(cells)} cells: "
         + (", ".join(f"{number} {name}" for name, number in masters.most_common()) or "none"))
    mended = sum(1 for cell in buffers if "hold_mend_" in cell.getName())
    delay = sum(1 for cell in buffers if not named.search(cell.getName()))
    note(f"of them {mended} from the ECO's hold mend and {delay} delay cells under other names")

    # The flow repairs hold once, against constraints that hold every mode's
    # clocks, so the one figure bounds the hold buffers of each mode.
    share = 100 * buffer_area / cell_area
    for mode in arguments.modes:
        figure(f"hold-buffer area, {mode}", f"{share:.2f}%", share <= arguments.limit,
               f"({buffer_area / units:.1f} of {cell_area / units:.1f} um2, all modes together, limit {arguments.limit:g}%)")


# utilization over the L
def utilization(arguments):
    report = Path(arguments.report)
    if not report.is_file():
        raise SystemExit(f"MISS utilization: the flow's report {report} does not exist")
    lines = [re.match(r"utilization at global placement ([\d.]+)% \((\d+) of (\d+) um2\)", line)
             for line in report.read_text().splitlines()]
    lines = [line for line in lines if line]
    if len(lines) != 1:
        raise SystemExit(f"MISS utilization: {len(lines)} utilization lines in {report}, one expected")
    share, used, core = float(lines[0].group(1)), float(lines[0].group(2)), float(lines[0].group(3))
    figure("utilization over the L at global placement", f"{share:.2f}%",
           abs(share - arguments.target) <= arguments.tolerance,
           f"({used:.0f} of {core:.0f} um2, target {arguments.target:g}% within {arguments.tolerance:g})")

    # routed figure over the same core area, fill and decap left out
    block = load(arguments.database)
    units = block.getDbUnitsPerMicron() ** 2
    placed = Counter()
    for instance in block.getInsts():
        placed[kind(instance)] += area(instance) / units
    counted = placed["logic"] + placed["tap"] + placed["macro"]
    note(f"utilization of {arguments.database}: {100 * counted / core:.2f}% "
         f"(cells {placed['logic']:.0f}, taps {placed['tap']:.0f}, macros {placed['macro']:.0f} um2; "
         f"fill and decap {placed['filler']:.0f} um2 not counted)")


# pin edges
def edges(block):
    points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points.pop()
    points = [point for index, point in enumerate(points)
              if not (points[index - 1][0] == point[0] == points[(index + 1) % len(points)][0] or
                      points[index - 1][1] == point[1] == points[(index + 1) % len(points)][1])]
    if len(points) != 6:
        raise SystemExit(f"MISS pins: the outline has {len(points)} corners, an L has six")
    segments = list(zip(points, points[1:] + points[:1]))
    low_y = min(y for _, y in points)
    low_x = min(x for x, _ in points)

    # the notch's inner corner is the one vertex that turns against the others
    def turn(index):
        (ax, ay), (bx, by), (cx, cy) = points[index - 1], points[index], points[(index + 1) % len(points)]
        return (bx - ax) * (cy - by) - (by - ay) * (cx - bx)

    turns = [turn(index) for index in range(len(points))]
    inner = next(points[index] for index in range(len(points))
                 if sum(1 for other in turns if (other > 0) == (turns[index] > 0)) == 1)
    named = {}
    for a, b in segments:
        if a[1] == b[1] == low_y:
            named[(a, b)] = "south"
        elif a[0] == b[0] == low_x:
            named[(a, b)] = "west"
        elif inner in (a, b):
            named[(a, b)] = "notch"
    return named


def on_segment(box, a, b):
    low_x, low_y, high_x, high_y = box
    if a[1] == b[1]:
        return a[1] in (low_y, high_y) and min(a[0], b[0]) <= low_x and high_x <= max(a[0], b[0])
    return a[0] in (low_x, high_x) and min(a[1], b[1]) <= low_y and high_y <= max(a[1], b[1])


def pins(arguments):
    block = load(arguments.database)
    named = edges(block)
    groups = [(r"^(rsp|alc)_", "notch"), (r"^(cpl|db)_", "south"), (r".", "west")]
    found = Counter()
    wrong = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        want = next(edge for pattern, edge in groups if re.search(pattern, name))
        shapes = [shape for pin in port.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} (no pin)")
            continue
        sides = {edge for shape in shapes for segment, edge in named.items()
                 if on_segment((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), *segment)}
        if sides == {want}:
            found[want] += 1
        else:
            wrong.append(f"{name} ({' '.join(sorted(sides)) or 'on no named edge'}, not {want})")
    for edge in ("notch", "south", "west"):
        note(f"ports on the {edge} edge: {found[edge]}")
    figure("ports off their edge", len(wrong), not wrong, " ".join(wrong[:5]))


# clock report
# Every line of the report is one of these tables, keyed by its first word,
# with its header line naming the columns.
CLOCK_TABLES = {"sinks": 10, "unclocked": 5, "levels": 11, "worst": 9, "offset": 5, "paths": 8, "lead": 7}
CLOCK_FIGURES = {"latest": "max", "skew": "skew", "slew": "slew"}


def clock_limits(path, extra):
    lines = Path(path).read_text().splitlines() if path else []
    limits = []
    for text in lines + list(extra):
        text = text.split("#")[0].split()
        if not text:
            continue
        if len(text) != 6 or text[0] not in {*CLOCK_FIGURES, "offset", "lead"} or text[4] not in ("max", "min"):
            raise SystemExit(f"MISS clock limits: cannot read '{' '.join(text)}' (figure rows modes corners max|min ps)")
        figure_name, rows, modes, corners, bound, value = text
        limits.append((figure_name, rows, modes.split(","), corners.split(","), bound, float(value)))
    return limits


def clock_report(arguments):
    report = Path(arguments.report)
    if not report.is_file() or not report.read_text().strip():
        raise SystemExit(f"MISS clock report: {report} is missing or empty")
    limits = clock_limits(arguments.limits, arguments.limit)

    figures = {}
    unread = []
    unclocked = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[1:2] == ["corner"]:
            continue
        table = fields[0]
        if table in ("MISS", "FAIL"):
            figure("clock report", line.strip(), False)
            continue
        if table not in CLOCK_TABLES or len(fields) < CLOCK_TABLES[table]:
            unread.append(line.strip())
            continue
        corner, mode, row = fields[1:4]
        try:
            if table == "sinks":
                count = int(fields[4])
                figures[("count", row, mode, corner)] = count
                if count:
                    for name, column in (("latest", 7), ("skew", 8), ("slew", 9)):
                        figures[(name, row, mode, corner)] = float(fields[column])
            elif table == "unclocked":
                unclocked[(mode, corner)] = int(fields[4])
            elif table == "offset":
                figures[("offset", row, mode, corner)] = abs(float(fields[4]))
            elif table == "lead":
                figures[("lead", row, mode, corner)] = float(fields[6])
        except ValueError:
            unread.append(line.strip())
    figure("clock report lines that cannot be read", len(unread), not unread, " | ".join(unread[:3]))

    # every group in every mode and corner
    missing = [f"{group} {mode} {corner}" for mode in arguments.modes for corner in arguments.corners
               for group in arguments.groups if not figures.get(("count", group, mode, corner))]
    figure("clock groups without sinks", len(missing), not missing, ", ".join(missing[:5]))
    lost = {key: count for key, count in unclocked.items() if count}
    absent = [f"{mode} {corner}" for mode in arguments.modes for corner in arguments.corners
              if (mode, corner) not in unclocked]
    figure("sinks that no group clocks", sum(lost.values()), not lost and not absent,
           " ".join(f"{count} in {mode} {corner}" for (mode, corner), count in lost.items())
           + (f" (no count for {', '.join(absent)})" if absent else ""))

    # limits
    # A limit that matches no figure fails, unless its modes or corners lie
    # outside those checked.
    for name, rows, modes, corners, bound, value in limits:
        if not (any(fnmatch(mode, pattern) for mode in arguments.modes for pattern in modes)
                and any(fnmatch(corner, pattern) for corner in arguments.corners for pattern in corners)):
            continue
        matched = [(figure_value, key) for key, figure_value in figures.items()
                   if key[0] == name and fnmatch(key[1], rows)
                   and any(fnmatch(key[2], mode) for mode in modes)
                   and any(fnmatch(key[3], corner) for corner in corners)]
        label = f"clock {name} of {rows} in {','.join(modes)} at {','.join(corners)}"
        if not matched:
            figure(label, "no figure in the report", False)
            continue
        worst, key = max(matched) if bound == "max" else min(matched)
        over = [key for figure_value, key in matched if (figure_value > value if bound == "max" else figure_value < value)]
        figure(label, f"{worst:.1f} ps", not over,
               f"({' '.join(key[1:])}; {bound} {value:g} ps"
               + (f"; {len(over)} of {len(matched)} over: {', '.join(' '.join(item[1:]) for item in over[:4])})"
                  if over else ")"))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("vt", help="threshold mix and SLVT share of cells")
command.add_argument("database")
command.add_argument("--limit", type=float, default=32.0)
command.set_defaults(run=vt)

command = commands.add_parser("hold", help="hold-buffer area as a share of cell area")
command.add_argument("database")
command.add_argument("--limit", type=float, default=10.0)
command.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
command.set_defaults(run=hold)

command = commands.add_parser("utilization", help="utilization over the L, at global placement and on a database")
command.add_argument("database")
command.add_argument("--report", required=True, help="the placement log with the flow's utilization line")
command.add_argument("--target", type=float, default=54.0)
command.add_argument("--tolerance", type=float, default=1.0)
command.set_defaults(run=utilization)

command = commands.add_parser("pins", help="each port group on its edge of the L")
command.add_argument("database")
command.set_defaults(run=pins)

command = commands.add_parser("clock-report", help="every clock group in the report, within its limits")
command.add_argument("report")
command.add_argument("--limits", help="file of limits, one a line: figure rows modes corners max|min ps")
command.add_argument("--limit", action="append", default=[], help="one more limit, as a line of the file")
command.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
command.add_argument("--corners", nargs="+", default=["SS", "FF"])
command.add_argument("--groups", nargs="+", default=["g0", "g1", "g2", "g3", "ring"])
command.set_defaults(run=clock_report)

arguments = parser.parse_args()
arguments.run(arguments)
print(f"{len(misses)} misses" if misses else f"{arguments.command}: targets met")
sys.exit(1 if misses else 0)
