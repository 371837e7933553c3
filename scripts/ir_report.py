import argparse
import csv
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"ir_report: {message}")


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    return open(path, newline="")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# one row per instance supply pin, as the solver writes them
def read_voltages(path):
    rows = []
    with open_input(path) as file:
        for line, fields in enumerate(csv.reader(file), 1):
            if line == 1:
                if fields != VOLTAGE_HEADER:
                    fail(f"{path} line 1: header {','.join(fields)!r} is not {','.join(VOLTAGE_HEADER)!r}")
                continue
            if len(fields) != len(VOLTAGE_HEADER) or not fields[0]:
                fail(f"{path} line {line}: cannot parse {','.join(fields)!r}")
            x, y, volts = (number(text, f"{path} line {line}") for text in fields[3:6])
            rows.append((fields[0].replace("\\", ""), x, y, volts))
    if not rows:
        fail(f"{path} has a header and no rows")
    return rows


# net, supply and per-instance power from the script that sign-off ran for the rail
def read_solve(path):
    settings = {}
    with open_input(path) as file:
        for line in file:
            found = re.match(r"set ::so::(\w+) (.*)$", line)
            if found:
                settings[found[1]] = found[2]
    for key in ("net", "volts", "watts", "sources"):
        if key not in settings:
            fail(f"{path} sets no ::so::{key}")
    for key in ("watts", "sources"):
        if not settings[key].startswith("[list") or not settings[key].rstrip().endswith("]"):
            fail(f"{path}: the list of ::so::{key} is cut short")
    watts = re.findall(r'"([^"]*)" "([^"]*)"', settings["watts"])
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', settings["sources"])
    if not watts or not sources:
        fail(f"{path}: cannot parse its power list or its sources")
    return {
        "net": settings["net"].strip('"'),
        "volts": number(settings["volts"].strip('"'), f"{path} ::so::volts"),
        "watts": {re.sub(r"\\(.)", r"\1", name): number(value, f"{path} power of {name}") for name, value in watts},
        "sources": [tuple(int(value) for value in source[1:]) for source in sources],
    }


def read_power(path):
    cells = {}
    with open_input(path) as file:
        for line, fields in enumerate(csv.reader(file, delimiter="\t"), 1):
            if line == 1:
                if fields != POWER_HEADER:
                    fail(f"{path} line 1: header is not {' '.join(POWER_HEADER)}")
                continue
            if len(fields) != len(POWER_HEADER):
                fail(f"{path} line {line}: cannot parse {' '.join(fields)!r}")
            cells[fields[0]] = (fields[1], number(fields[5], f"{path} line {line}"))
    if not cells:
        fail(f"{path} has a header and no rows")
    return cells


def read_sizes(path):
    with open_input(path) as file:
        text = file.read()
    sizes = {master: (float(width), float(height)) for master, width, height in
             re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)}
    if not sizes:
        fail(f"{path} holds no macro size")
    return sizes


# outline, macros, supply nets, their M1 rails and the vias that feed them, in DEF units
def read_def(path, sizes):
    layout = {"units": None, "outline": None, "macros": [], "nets": {}, "rails": {}, "feeds": {}}
    section = None
    net = None
    with open_input(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["outline"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not placed:
                    fail(f"{path}: cannot read the place of {words[1]}")
                width, height = (round(value * layout["units"]) for value in sizes[words[2]])
                if placed[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placed[1]), int(placed[2])
                layout["macros"].append((words[1], (x, y, x + width, y + height)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    layout["rails"].setdefault(net, {})
                    layout["feeds"].setdefault(net, {})
                use = re.search(r"\+ USE (POWER|GROUND)", line)
                if use:
                    layout["nets"][net] = use[1]
                rail = re.search(r"M1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if rail:
                    x0, y0 = int(rail[1]), int(rail[2])
                    x1 = x0 if rail[3] == "*" else int(rail[3])
                    layout["rails"][net].setdefault(y0, []).append((min(x0, x1), max(x0, x1)))
                feed = re.search(r"M1 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) [A-Za-z]\S*( ;)?$", line)
                if feed:
                    layout["feeds"][net].setdefault(int(feed[2]), []).append(int(feed[1]))
    if layout["units"] is None or not layout["outline"]:
        fail(f"{path} has no UNITS or DIEAREA")
    if not layout["nets"]:
        fail(f"{path} has no supply net in SPECIALNETS")
    if len(layout["outline"]) == 2:
        (x0, y0), (x1, y1) = layout["outline"]
        layout["outline"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return layout


# the M1 rail under the worst point, the macros at its ends and where it is fed from above
def place_note(layout, rail, instance, x, y):
    units = layout["units"]
    for name, box in layout["macros"]:
        if name == instance:
            return [f"a supply pin of the macro, which spans {', '.join(f'{value / units:.3f}' for value in box)} um"]
    x, y = round(x * units), round(y * units)
    segments = [(low, high) for low, high in layout["rails"].get(rail, {}).get(y, []) if low <= x <= high]
    if not segments:
        return [f"no {rail} M1 rail of the DEF passes through the point"]
    low, high = segments[0]
    ends = []
    for end, side in ((low, "west"), (high, "east")):
        beside = [name for name, (x0, y0, x1, y1) in layout["macros"]
                  if y0 <= y <= y1 and min(abs(end - x0), abs(end - x1)) <= 5 * units]
        ends.append(f"{beside[0]} at its {side} end" if beside else f"no macro at its {side} end")
    feeds = sorted(feed for feed in layout["feeds"].get(rail, {}).get(y, []) if low <= feed <= high)
    lines = [f"{rail} M1 rail {low / units:.3f} to {high / units:.3f} um at y {y / units:.3f} um, "
             f"{ends[0]}, {ends[1]}; the point is {min(x - low, high - x) / units:.2f} um from its "
             f"{'west' if x - low <= high - x else 'east'} end"]
    if feeds:
        nearest = min(feeds, key=lambda feed: abs(feed - x))
        lines.append(f"fed from above at {len(feeds)} point{'' if len(feeds) == 1 else 's'} (x {', '.join(f'{feed / units:.2f}' for feed in feeds[:6])}"
                     f"{', ...' if len(feeds) > 6 else ''} um), the nearest {abs(nearest - x) / units:.2f} um "
                     f"{'east' if nearest >= x else 'west'}")
    else:
        lines.append("fed from above at no point")
    return lines


def colour_ramp(count):
    anchors = [(0.0, (49, 54, 149)), (0.3, (116, 173, 209)), (0.55, (255, 255, 191)),
               (0.8, (253, 174, 97)), (1.0, (215, 48, 39))]
    colours = []
    for index in range(count):
        position = index / max(count - 1, 1)
        for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
            if low <= position <= high:
                share = (position - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour)))
                break
    return colours


OVER_COLOURS = [(158, 1, 66), (197, 27, 125), (118, 42, 131), (64, 0, 75)]


# caption: worst point, supply and scale, and the lines of the title
def draw_map(path, caption, points, layout, sources, limit_mv, bin_um):
    units = layout["units"]
    outline = layout["outline"]
    die = db.Polygon([db.Point(x, y) for x, y in outline]).bbox()

    # worst drop in each bin
    columns = math.ceil(die.width() / units / bin_um)
    rows = math.ceil(die.height() / units / bin_um)
    grid = numpy.full((rows, columns), -1.0)
    xs, ys, drops = (numpy.array(values) for values in zip(*points))
    column = numpy.clip(((xs - die.left / units) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die.bottom / units) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)

    # twelve bands up to the limit at the measured power, at most four above it
    band = limit_mv / 12
    over = min(len(OVER_COLOURS), max(0, math.ceil(drops.max() / band) - 12))
    colours = colour_ramp(12) + OVER_COLOURS[:over]
    level = numpy.where(grid < 0, -1, numpy.minimum((grid / band).astype(int), len(colours) - 1))

    image = db.Layout()
    image.dbu = 1 / units
    top = image.create_cell("map")
    band_layers = [image.layer(100 + index, 0) for index in range(len(colours))]
    size = round(bin_um * units)
    for index in range(rows):
        edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([-2], level[index], [-2]))) != 0).tolist()
        for start, end in zip(edges[:-1], edges[1:]):
            value = int(level[index, start])
            if value >= 0:
                top.shapes(band_layers[value]).insert(db.Box(die.left + start * size, die.bottom + index * size,
                                                             die.left + end * size, die.bottom + (index + 1) * size))

    layers = {kind: image.layer(number, 0) for number, kind in enumerate(["outline", "macro", "source", "worst", "text"], 1)}
    top.shapes(layers["outline"]).insert(db.Polygon([db.Point(x, y) for x, y in outline]))

    def text(string, x, y):
        top.shapes(layers["text"]).insert(db.Text(string, db.Trans(round(x * units), round(y * units))))

    # macros, labelled inside in two short lines
    for name, box in layout["macros"]:
        top.shapes(layers["macro"]).insert(db.Box(*box))
        label = (name.split(".")[-2] if "." in name else name).removeprefix("u_").rsplit("_", 1)
        x0, y0, x1, y1 = (value / units for value in box)
        for line, part in enumerate(label):
            text(part, x0 + 1.0, (y0 + y1) / 2 + 1.0 - 3.5 * line)

    for source in sources:
        top.shapes(layers["source"]).insert(db.Box(*source))

    worst_x, worst_y = round(caption["x"] * units), round(caption["y"] * units)
    arm = round(3 * units)
    top.shapes(layers["worst"]).insert(db.Box(worst_x - arm, worst_y - arm, worst_x + arm, worst_y + arm))

    # legend in the notch, or right of the die where there is none
    notch = db.Region(die) - db.Region(db.Polygon([db.Point(x, y) for x, y in outline]))
    area = notch.bbox() if not notch.is_empty() else db.Box(die.right, die.bottom, die.right + die.width() // 2, die.top)
    frame = die + area
    left, line_y = area.left / units + 5, area.top / units - 6
    for line in caption["lines"]:
        text(line, left, line_y)
        line_y -= 4.5
    bottom = area.bottom / units + 12
    step = min(4.5, (line_y - 6 - bottom) / len(colours))
    clipped = drops.max() >= len(colours) * band
    for index in range(len(colours) + (0 if clipped else 1)):
        y0 = bottom + index * step
        if index < len(colours):
            top.shapes(band_layers[index]).insert(db.Box(round(left * units), round(y0 * units),
                                                         round((left + 8) * units), round((y0 + step) * units)))
        edge = index * band
        percent = edge / caption["supply_mv"] * 100 * caption["scale"]
        text(f"{edge:5.1f} mV  {percent:5.2f}%" + ("  limit" if index == 12 else ""), left + 10, y0 - 0.8)
    text(f"mV at the measured power, % of {caption['supply_mv'] / 1e3:g} V at {caption['scale']:g} times", left, bottom - 5)
    text("small squares: feed points of the rail's bumps", left, bottom - 9)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-point-mode", "false")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(image)
    view.cellview(index).cell_name = "map"
    styles = [(layer, colour, True, 1) for layer, colour in zip(band_layers, colours)] + [
        (layers["macro"], (90, 90, 90), False, 2),
        (layers["source"], (0, 0, 0), False, 1),
        (layers["outline"], (0, 0, 0), False, 2),
        (layers["worst"], (0, 0, 0), False, 3),
        (layers["text"], (0, 0, 0), False, 0),
    ]
    for layer, colour, filled, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{image.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = node.frame_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        node.dither_pattern = 0 if filled else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = frame.enlarged(round(3 * units), round(3 * units))
    view.save_image_with_options(path, 1000, round(1000 * frame.height() / frame.width()), 0, 1, 0,
                                 db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units),
                                 False)


def main():
    parser = argparse.ArgumentParser(description="drop maps and worst points of a sign-off IR run")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/rce-flood")
    parser.add_argument("--out", required=True, help="folder for the maps and the text")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop limit in %% of the supply at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the limit")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="supply nets, each with its own solve")
    parser.add_argument("--worst", type=int, default=10, help="instances listed per rail")
    parser.add_argument("--bin", type=float, default=1.08, help="map bin in um")
    parser.add_argument("--macro-lef", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"))
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    name = os.path.basename(run)
    layout = read_def(f"{run}/layout/final.def", read_sizes(arguments.macro_lef))
    rails = arguments.rails
    for rail in rails:
        if rail not in layout["nets"]:
            fail(f"rail {rail} is not a supply net of {run}/layout/final.def")
        for suffix in ("tcl", "voltage.csv"):
            if not os.path.isfile(f"{run}/ir/{rail}.{suffix}"):
                fail(f"rail {rail} has no ir/{rail}.{suffix} in {run}")
    cells = read_power(f"{run}/power/instances.tsv")
    cell_mw = sum(power for _, power in cells.values()) * 1e3

    report = []
    results = []
    solved_mw = None
    macro_names = {macro for macro, _ in layout["macros"]}
    for rail in rails:
        solve = read_solve(f"{run}/ir/{rail}.tcl")
        if solve["net"] != rail:
            fail(f"{run}/ir/{rail}.tcl solves net {solve['net']}, not {rail}")
        rows = read_voltages(f"{run}/ir/{rail}.voltage.csv")
        supply = solve["volts"]
        ground = layout["nets"][rail] == "GROUND"
        points = [(instance, x, y, (volts if ground else supply - volts) * 1e3) for instance, x, y, volts in rows]
        watts = solve["watts"]

        # ties at the worst node go to the cell that draws the most current
        ranked = sorted(points, key=lambda point: (-point[3], -watts.get(point[0], 0.0)))
        results.append((rail, supply, ground, points, ranked, solve))
        unsolved = [cell for cell, (_, power) in cells.items() if power > 0 and cell not in watts]
        if unsolved:
            fail(f"{run}/ir/{rail}.tcl has no power for {len(unsolved)} cells of power/instances.tsv ({unsolved[0]} first)")
        rail_mw = sum(watts.values()) * 1e3
        if solved_mw is None:
            solved_mw = rail_mw
        elif abs(rail_mw - solved_mw) > 1e-6 * solved_mw:
            fail(f"the solves of {rails[0]} and {rail} have different power ({solved_mw:.3f} and {rail_mw:.3f} mW)")

    supply = results[0][1]
    limit_mv = supply * 1e3 * arguments.limit_pct / 100 / arguments.scale
    watts = results[0][5]["watts"]
    added = {macro: watts.get(macro, 0.0) - cells.get(macro, ("", 0.0))[1] for macro in macro_names}
    added_mw = sum(added.values()) * 1e3
    each = sorted({round(value * 1e3, 3) for value in added.values()})

    report.append(f"IR report of {run}")
    report.append(f"read: layout/final.def, power/instances.tsv, "
                  + ", ".join(f"ir/{rail}.tcl, ir/{rail}.voltage.csv" for rail in rails))
    report.append("")
    macro_mw = sum(cells.get(macro, ("", 0.0))[1] for macro in macro_names) * 1e3
    report.append(f"power: {solved_mw:.2f} mW, of which {cell_mw - macro_mw:.2f} mW for the standard cells and "
                  f"{macro_mw:.2f} mW for the macros by their Liberty in power/instances.tsv, and "
                  f"{added_mw:.2f} mW that the solves (ir/*.tcl) add to the {len(macro_names)} macro"
                  f"{'' if len(macro_names) == 1 else 's'} "
                  f"({', '.join(f'{value:.2f}' for value in each)} mW each)")
    if added_mw > 0:
        report.append("  the added macro power is sign-off's power.macro_mw setting, not a macro power model")
    report.append(f"supply {supply:.3f} V; limit {arguments.limit_pct:g}% at {arguments.scale:g} times the power, "
                  f"{arguments.limit_pct / arguments.scale:.2f}% ({limit_mv:.2f} mV) at the measured power")
    report.append(f"  the {arguments.scale:g} times figures are the measured drops times {arguments.scale:g}: a static solve is "
                  f"linear in its currents, so they come from no second analysis")
    report.append("")
    report.append(f"{'rail':5} {'measured':>17} {f'{arguments.scale:g} times':>17}  {'limit':6} {'x (um)':>9} {'y (um)':>9}  instance")
    for rail, supply, ground, points, ranked, solve in results:
        instance, x, y, drop = ranked[0]
        scaled = drop * arguments.scale
        percent = drop / (supply * 1e3) * 100
        verdict = "over" if percent * arguments.scale > arguments.limit_pct else "met"
        report.append(f"{rail:5} {drop:8.2f} mV {percent:5.2f}% {scaled:8.2f} mV {percent * arguments.scale:5.2f}%  "
                      f"{verdict:6} {x:9.3f} {y:9.3f}  {instance}")

    for rail, supply, ground, points, ranked, solve in results:
        instance, x, y, drop = ranked[0]
        kind = "rise" if ground else "drop"
        cell = cells.get(instance, ("unknown cell", 0.0))
        report.append("")
        report.append(f"{rail} worst {kind} {drop:.2f} mV at {x:.3f}, {y:.3f} um: {instance} "
                      f"({cell[0]}, {solve['watts'].get(instance, 0.0) * 1e6:.1f} uW)")
        for line in place_note(layout, rail, instance, x, y):
            report.append(f"  {line}")
        report.append(f"{rail} {arguments.worst} worst instances that draw current (fill, tap and edge cells left out):")
        report.append(f"  {'mV':>9} {'x (um)':>9} {'y (um)':>9} {'power (uW)':>10}  instance (cell)")
        listed = [point for point in ranked if solve["watts"].get(point[0], 0.0) > 0][:arguments.worst]
        for instance, x, y, drop in listed:
            report.append(f"  {drop:9.2f} {x:9.3f} {y:9.3f} {solve['watts'][instance] * 1e6:10.2f}  "
                          f"{instance} ({cells.get(instance, ('unknown cell',))[0]})")

    os.makedirs(arguments.out, exist_ok=True)
    for rail, supply, ground, points, ranked, solve in results:
        instance, x, y, drop = ranked[0]
        percent = drop / (supply * 1e3) * 100
        mapped = [(px, py, value) for point_name, px, py, value in points if point_name not in macro_names]
        caption = {
            "x": x, "y": y, "supply_mv": supply * 1e3, "scale": arguments.scale,
            "lines": [
                f"{name}  {rail} {'rise' if ground else 'drop'}",
                f"{solved_mw:.2f} mW measured, {added_mw + macro_mw:.1f} mW of it in the macros",
                f"worst {drop:.2f} mV, {percent:.2f}% ({percent * arguments.scale:.2f}% at {arguments.scale:g} times)",
                f"at {x:.2f}, {y:.2f} um, {instance}",
            ],
        }
        draw_map(f"{arguments.out}/{rail}.png", caption, mapped, layout, solve["sources"], limit_mv, arguments.bin)

    report.append("")
    report.append("maps: " + ", ".join(f"{arguments.out}/{rail}.png" for rail in rails))
    text = "\n".join(report) + "\n"
    with open(f"{arguments.out}/report.txt", "w") as file:
        file.write(text)
    print(text, end="")


main()
