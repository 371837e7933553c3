import argparse
import collections
import csv
import json
import re
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
SKIP_SIGNALS = {"POWER", "GROUND"}


def routed_wires(block, micron):
    # odb is there only under openroad -python, which the other commands do without
    import odb
    nets = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in SKIP_SIGNALS:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = collections.Counter()
        vias = collections.Counter()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()
                if last is not None:
                    length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / micron
                last = point[:2]
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                vias["V" + bottom[1:]] += 1
                layer = decoder.getLayer().getName()
        nets[net.getName()] = (length, vias)
    return nets


def global_wires(block, micron):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in SKIP_SIGNALS:
            continue
        length = collections.Counter()
        vias = collections.Counter()
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            via_layer = guide.getViaLayer().getName() if guide.getViaLayer() else layer
            if via_layer != layer:
                low = min(layer, via_layer)
                vias["V" + low[1:]] += 1
                continue
            # a guide spans whole gcells, and its wire runs between the end cells' centres
            cell = min(box.dx(), box.dy())
            length[layer] += (max(box.dx(), box.dy()) - cell) / micron
        nets[net.getName()] = (length, vias)
    return nets


def wires(args):
    import odb
    route = odb.dbDatabase.create()
    odb.read_db(route, args.route)
    block = route.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    routed = routed_wires(block, micron)
    facts = {}
    for net in block.getNets():
        if net.getSigType() in SKIP_SIGNALS:
            continue
        box = net.getTermBBox()
        sinks = sum(1 for iterm in net.getITerms() if iterm.isInputSignal() or iterm.isClocked())
        sinks += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        facts[net.getName()] = (net.getSigType(), sinks,
                                (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron,
                                (box.dx() + box.dy()) / micron)
    odb.dbDatabase.destroy(route)

    estimate = odb.dbDatabase.create()
    odb.read_db(estimate, args.grt)
    block = estimate.getChip().getBlock()
    guided = global_wires(block, micron)

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "type", "fanout", "x", "y", "hpwl"]
                        + ["dr_" + layer for layer in LAYERS] + ["dr_" + via for via in VIAS]
                        + ["gr_" + layer for layer in LAYERS] + ["gr_" + via for via in VIAS])
        for name, (kind, sinks, x, y, hpwl) in facts.items():
            dr_length, dr_vias = routed.get(name, (collections.Counter(), collections.Counter()))
            gr_length, gr_vias = guided.get(name, (collections.Counter(), collections.Counter()))
            writer.writerow([name, kind, sinks, f"{x:.2f}", f"{y:.2f}", f"{hpwl:.2f}"]
                            + [f"{dr_length[layer]:.3f}" for layer in LAYERS] + [dr_vias[via] for via in VIAS]
                            + [f"{gr_length[layer]:.3f}" for layer in LAYERS] + [gr_vias[via] for via in VIAS])


MARKERS = ("^", "v")


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def parse_report(file_name):
    text = open(file_name).read()
    checks = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        check = {"launch": [], "capture": []}
        check["group"] = re.search(r"Path Group: (\S+)", block).group(1)
        check["startpoint"] = re.search(r"Startpoint: (\S+)", block).group(1)
        check["endpoint"] = re.search(r"Endpoint: (\S+)", block).group(1)
        section = None
        net = None
        driver = None
        for line in block.splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if line.startswith("-----"):
                section = section or "launch"
                continue
            if section is None:
                continue
            if "data arrival time" in line:
                if section != "launch":
                    continue
                section = "capture"
                check["arrival"] = number(tokens[0])
                continue
            if section == "capture" and re.search(r"clock \S+ \((rise|fall) edge\)", line):
                check["edge"] = number(tokens[0]) if len(tokens) < 6 else number(tokens[1])
                continue
            if tokens[-1] == "(net)":
                net = tokens[-2]
                if driver is not None:
                    driver["net"] = net
                    driver = None
                continue
            for label, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                               ("library setup time", "setup"), ("data required time", "required")):
                if line.strip().endswith(label):
                    check[key] = number(tokens[0])
                    section = "trailer"
            if line.strip().startswith("slack") or (len(tokens) >= 2 and tokens[1] == "slack"):
                check["slack"] = number(tokens[0])
            if section == "trailer":
                continue
            marker = next((i for i, token in enumerate(tokens) if token in MARKERS), None)
            if marker is None or not tokens[-1].startswith("("):
                continue
            values = [number(token) for token in tokens[:marker]]
            point = {"pin": tokens[marker + 1], "cell": tokens[-1].strip("()"), "rf": tokens[marker],
                     "time": values[-1], "delay": values[-2], "slew": values[-3], "net": net}
            if len(values) == 5:
                point["fanout"] = values[0]
                point["cap"] = values[1]
                point["net"] = None
                driver = point
            check[section].append(point)
        checks.append(check)
    return checks


def tcl_words(text):
    words = []
    depth = 0
    word = None
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word is not None:
                words.append(word)
            word = None
        else:
            word = (word or "") + char
    if word is not None:
        words.append(word)
    return words


def data_start(check):
    points = check["launch"]
    for index, point in enumerate(points):
        if "cap" in point and point["pin"].startswith(check["startpoint"] + "/"):
            return index
    return 0


def worst_checks(file_name, count):
    checks = [check for check in parse_report(file_name) if check["launch"] and "slack" in check]
    checks.sort(key=lambda check: check["slack"])
    return checks[:count]


def stage_list(args):
    with open(args.out, "w") as out:
        for index, check in enumerate(worst_checks(args.report, args.count)):
            start = data_start(check)
            launch = check["launch"]
            capture = check["capture"]

            def line(kind, before, after):
                out.write(f"{index} {kind} {{{before['pin']}}} {{{after['pin']}}} {after['rf']}\n")

            line("launch_start", launch[0], launch[1])
            for position in range(2, len(launch)):
                kind = "launch" if position < start else "data"
                line(kind, launch[position - 1], launch[position])
            if capture:
                line("capture_start", capture[0], capture[1])
                for position in range(2, len(capture)):
                    line("capture", capture[position - 1], capture[position])
                line("setup", capture[-1], launch[-1])


def read_spef(file_name):
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    current = None
    section = None
    with open(file_name) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                c_scale = float(line.split()[1]) * {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                r_scale = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                current = [float(words[2]) * c_scale, 0.0, 0]
                nets[name] = current
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3]) * r_scale
                    current[2] += 1
            elif line.startswith("*") and current is None and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return nets


def resistor_networks(file_name, wanted):
    """Resistors of the wanted nets, with nodes named inst/pin or net:node."""
    names = {}
    networks = {}
    scale = 1.0
    current = None
    in_resistors = False
    with open(file_name) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                scale = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
            elif line.startswith("*D_NET"):
                name = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    networks[current] = []
                in_resistors = False
            elif not networks and current is None and line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif current is None:
                continue
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*"):
                in_resistors = False
            elif in_resistors:
                words = line.split()
                if len(words) >= 4:
                    networks[current].append((node_name(words[1], names), node_name(words[2], names), float(words[3]) * scale))
    return networks


def node_name(node, names):
    node = node.replace("\\", "")
    if ":" not in node:
        return names.get(node, node)
    owner, pin = node.rsplit(":", 1)
    return names.get(owner, owner).replace("\\", "") + "/" + pin


def sink_resistance(resistors, source, sink):
    neighbours = collections.defaultdict(list)
    for first, second, value in resistors:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    distance = {source: 0.0}
    queue = [source]
    while queue:
        node = queue.pop()
        for other, value in neighbours[node]:
            if other not in distance:
                distance[other] = distance[node] + value
                queue.append(other)
    return distance.get(sink)


LATE = 1.05
EARLY = 0.95
CROWDED = (55.0, 77.0, 55.0, 77.0)


def read_stages(file_name):
    paths = collections.defaultdict(list)
    for line in open(file_name):
        words = tcl_words(line)
        if len(words) < 8:
            words += [""] * (8 - len(words))
        path, kind, source, sink, rf, late, early, slew = words[:8]
        paths[int(path)].append({"kind": kind, "from": source, "to": sink, "rf": rf,
                                 "late": float(late) if late else 0.0,
                                 "early": float(early) if early else 0.0,
                                 "slew": float(slew) if slew else 0.0})
    return paths


def rebuild(stages, check):
    """Slack and its parts from the edge delays, with the SDC's derates."""
    launch_arrival = {}
    capture_arrival = {}
    parts = collections.Counter()
    for stage in stages:
        kind = stage["kind"]
        if kind == "launch_start":
            parts["launch"] = stage["late"]
            launch_arrival[stage["to"]] = parts["launch"]
        elif kind == "launch":
            parts["launch"] += LATE * stage["late"]
            launch_arrival[stage["to"]] = parts["launch"]
        elif kind == "data":
            part = "data_cell" if same_cell(stage) else "data_wire"
            parts[part] += LATE * stage["late"]
        elif kind == "capture_start":
            parts["capture"] = stage["early"] if stage["early"] else stage["late"]
            capture_arrival[stage["to"]] = parts["capture"]
        elif kind == "capture":
            parts["capture"] += EARLY * stage["early"]
            capture_arrival[stage["to"]] = parts["capture"]
        elif kind == "setup":
            parts["setup"] = stage["late"]
    common = [pin for pin in capture_arrival if pin in launch_arrival]
    parts["crpr"] = launch_arrival[common[-1]] - capture_arrival[common[-1]] if common else 0.0
    parts["slack"] = (check["edge"] + check["uncertainty"] + parts["capture"] + parts["crpr"] - parts["setup"]
                      - parts["launch"] - parts["data_cell"] - parts["data_wire"])
    return parts


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def same_cell(stage):
    return instance(stage["from"]) is not None and instance(stage["from"]) == instance(stage["to"])


def bucket(value, edges, unit=""):
    for edge in edges:
        if value < edge:
            return f"< {edge}{unit}"
    return f">= {edges[-1]}{unit}"


def fit(x, y):
    import numpy
    slope, offset = numpy.polyfit(x, y, 1)
    correlation = numpy.corrcoef(x, y)[0, 1]
    return slope, offset, correlation


def least_squares(rows, columns, target):
    import numpy
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    vector = numpy.array([row[target] for row in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    residual = vector - matrix @ solution
    return dict(zip(columns, solution)), float(numpy.sqrt(numpy.mean(residual ** 2))), float(numpy.mean(vector))


def net_table(file_name):
    nets = {}
    with open(file_name) as table:
        for row in csv.DictReader(table):
            for key in row:
                if key not in ("net", "type"):
                    row[key] = float(row[key])
            row["dr"] = sum(row["dr_" + layer] for layer in LAYERS)
            row["gr"] = sum(row["gr_" + layer] for layer in LAYERS)
            row["dr_vias"] = sum(row["dr_" + via] for via in VIAS)
            row["gr_vias"] = sum(row["gr_" + via] for via in VIAS)
            row["crowded"] = CROWDED[0] <= row["x"] <= CROWDED[1] and CROWDED[2] <= row["y"] <= CROWDED[3]
            nets[row["net"]] = row
    return nets


def main_layer(row, prefix):
    return max(LAYERS, key=lambda layer: row[prefix + layer]) if row[prefix[:2]] > 0 else "none"


def compare(args):
    checks = worst_checks(args.report, args.count)
    extracted = read_stages(args.extracted)
    estimated = read_stages(args.estimated)
    nets = net_table(args.nets)
    extracted_rc = read_spef(args.extracted_spef)
    estimated_rc = read_spef(args.estimated_spef)
    out = open(args.out, "w")
    figures = {}

    # netlists and whole-design slack
    summaries = {}
    for name, file_name in (("extracted", args.extracted_summary), ("estimated", args.estimated_summary)):
        summaries[name] = dict(line.split(" ", 1) for line in open(file_name).read().splitlines())
        for key in ("cells", "nets", "wns", "tns"):
            if key not in summaries[name]:
                sys.exit(f"{file_name} has no {key} line")
    for key in ("cells", "nets"):
        if summaries["extracted"][key] != summaries["estimated"][key]:
            sys.exit(f"the databases differ in {key}: {summaries['extracted'][key]} and {summaries['estimated'][key]}")
    out.write(f"netlists: {summaries['extracted']['cells']} cells and {summaries['extracted']['nets']} nets in both "
              f"(fill, decap and taps aside)\n")
    for name in ("estimated", "extracted"):
        out.write(f"{name} ({summaries[name]['database']}): wns {summaries[name]['wns']}, tns {summaries[name]['tns']}\n")
    figures["wns"] = {name: float(summaries[name]["wns"].split()[0]) for name in summaries}

    # the two sessions must have timed the same stages
    for index in extracted:
        pins = [(stage["kind"], stage["from"], stage["to"]) for stage in extracted[index]]
        if pins != [(stage["kind"], stage["from"], stage["to"]) for stage in estimated.get(index, [])]:
            sys.exit(f"path {index} has other stages in {args.estimated}")

    def table(title, header, rows):
        out.write(f"\n{title}\n")
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
        for row in [header] + rows:
            out.write("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) + "\n")

    # paths
    pairs = []
    for index, check in enumerate(checks):
        if index not in extracted or index not in estimated:
            continue
        pin_net = {point["pin"]: point["net"] for point in check["launch"] + check["capture"]}
        pairs.append((check, rebuild(extracted[index], check), rebuild(estimated[index], check), pin_net))
    report_slack = [check["slack"] for check, *_ in pairs]
    rebuilt = [ext["slack"] for _, ext, _, _ in pairs]
    error = [abs(a - b) for a, b in zip(report_slack, rebuilt)]
    out.write(f"paths {len(pairs)}, report against rebuilt extracted slack: mean error {statistics.mean(error):.2f} ps, "
              f"worst {max(error):.2f} ps\n")
    ext_slack = [ext["slack"] for _, ext, _, _ in pairs]
    est_slack = [est["slack"] for _, _, est, _ in pairs]
    slope, offset, correlation = fit(ext_slack, est_slack)
    figures.update(paths=len(pairs), slope=slope, offset=offset, correlation=correlation,
                   worst_extracted=min(ext_slack), worst_estimated=min(est_slack),
                   mean_gap=statistics.mean(b - a for a, b in zip(ext_slack, est_slack)),
                   worst_gap=max(b - a for a, b in zip(ext_slack, est_slack)))
    out.write(f"estimated slack = {slope:.3f} x extracted {offset:+.1f} ps, r = {correlation:.3f}\n")
    out.write(f"worst slack: extracted {min(ext_slack):.1f} ps, estimated on the same paths {min(est_slack):.1f} ps\n")
    out.write(f"estimated minus extracted slack: mean {figures['mean_gap']:.1f} ps, "
              f"largest {figures['worst_gap']:.1f} ps, smallest {min(b - a for a, b in zip(ext_slack, est_slack)):.1f} ps\n")

    rows = []
    for part in ("launch", "capture", "crpr", "setup", "data_cell", "data_wire", "slack"):
        ext_mean = statistics.mean(ext[part] for _, ext, _, _ in pairs)
        est_mean = statistics.mean(est[part] for _, _, est, _ in pairs)
        figures["part_" + part] = est_mean - ext_mean
        rows.append([part, f"{ext_mean:.1f}", f"{est_mean:.1f}", f"{est_mean - ext_mean:+.1f}"])
    table("mean over the paths, ps", ["part", "extracted", "estimated", "difference"], rows)

    worst = sorted(pairs, key=lambda pair: pair[2]["slack"] - pair[1]["slack"], reverse=True)[:10]
    rows = [[check["startpoint"], check["endpoint"], f"{ext['slack']:.1f}", f"{est['slack']:.1f}",
             f"{est['launch'] - ext['launch']:+.1f}", f"{est['capture'] - ext['capture']:+.1f}",
             f"{est['data_cell'] - ext['data_cell']:+.1f}", f"{est['data_wire'] - ext['data_wire']:+.1f}"]
            for check, ext, est, _ in worst]
    table("largest differences", ["startpoint", "endpoint", "extracted", "estimated", "launch", "capture",
                                   "data cell", "data wire"], rows)

    # stages, each counted once
    seen = {}
    for check, _, _, pin_net in pairs:
        index = checks.index(check)
        for ext_stage, est_stage in zip(extracted[index], estimated[index]):
            if ext_stage["kind"] in ("launch_start", "capture_start", "setup"):
                continue
            domain = "data" if ext_stage["kind"] == "data" else "clock"
            key = (domain, ext_stage["from"], ext_stage["to"])
            if key in seen:
                continue
            delay = "early" if ext_stage["kind"] == "capture" else "late"
            seen[key] = {"domain": domain, "cell": same_cell(ext_stage), "net": pin_net.get(ext_stage["to"]),
                         "extracted": ext_stage[delay], "estimated": est_stage[delay],
                         "from": ext_stage["from"], "to": ext_stage["to"]}
    stage_rows = list(seen.values())

    def group_rows(selected, label):
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for stage in selected:
            name = label(stage)
            groups[name][0] += 1
            groups[name][1] += stage["extracted"]
            groups[name][2] += stage["estimated"]
        rows = []
        for name in sorted(groups, key=str):
            count, ext_sum, est_sum = groups[name]
            rows.append([name, count, f"{ext_sum:.1f}", f"{est_sum:.1f}", f"{est_sum - ext_sum:+.1f}",
                         f"{est_sum / ext_sum:.3f}" if ext_sum else "-"])
        return rows

    header = ["group", "stages", "extracted ps", "estimated ps", "difference", "ratio"]
    for domain in ("data", "clock"):
        cells = [stage for stage in stage_rows if stage["domain"] == domain and stage["cell"]]
        wires = [stage for stage in stage_rows if stage["domain"] == domain and not stage["cell"] and stage["net"] in nets]
        table(f"{domain} path, cell and wire delay", header,
              group_rows(cells, lambda stage: "cell") + group_rows(wires, lambda stage: "wire"))
        table(f"{domain} wires by main routed layer", header, group_rows(wires, lambda stage: main_layer(nets[stage["net"]], "dr_")))
        table(f"{domain} wires by main global-route layer", header, group_rows(wires, lambda stage: main_layer(nets[stage["net"]], "gr_")))
        table(f"{domain} wires by routed length, um", header,
              group_rows(wires, lambda stage: bucket(nets[stage["net"]]["dr"], [5, 20, 50, 100])))
        table(f"{domain} wires by fanout", header,
              group_rows(wires, lambda stage: bucket(nets[stage["net"]]["fanout"], [2, 5, 9, 17])))
        table(f"{domain} wires by routed over global-route length", header,
              group_rows(wires, lambda stage: bucket(nets[stage["net"]]["dr"] / max(nets[stage["net"]]["gr"], 0.1), [0.9, 1.1, 1.3])))
        table(f"{domain} wires by region (net centre in the crowded box or not)", header,
              group_rows(wires, lambda stage: "crowded" if nets[stage["net"]]["crowded"] else "elsewhere"))

        # cell delay against the driven net's wire capacitance
        if cells:
            rows = []
            driven = {}
            for stage in stage_rows:
                if stage["domain"] == domain and not stage["cell"]:
                    driven[stage["from"]] = stage["net"]
            groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
            for stage in cells:
                net = driven.get(stage["to"])
                if net is None or net not in extracted_rc or net not in estimated_rc:
                    continue
                ratio = estimated_rc[net][0] / max(extracted_rc[net][0], 1e-3)
                name = bucket(ratio, [0.8, 0.9, 1.0, 1.1])
                groups[name][0] += 1
                groups[name][1] += stage["extracted"]
                groups[name][2] += stage["estimated"]
            for name in sorted(groups):
                count, ext_sum, est_sum = groups[name]
                rows.append([name, count, f"{ext_sum:.1f}", f"{est_sum:.1f}", f"{est_sum - ext_sum:+.1f}", f"{est_sum / ext_sum:.3f}"])
            table(f"{domain} cells by estimated over extracted wire capacitance of the driven net", header, rows)

    # driver to load resistance of the data wires
    data_wires = [stage for stage in stage_rows if stage["domain"] == "data" and not stage["cell"] and stage["net"] in nets]
    wanted = {stage["net"] for stage in data_wires}
    ext_networks = resistor_networks(args.extracted_spef, wanted)
    est_networks = resistor_networks(args.estimated_spef, wanted)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for stage in data_wires:
        if stage["net"] not in ext_networks or stage["net"] not in est_networks:
            continue
        ext_r = sink_resistance(ext_networks[stage["net"]], stage["from"], stage["to"])
        est_r = sink_resistance(est_networks[stage["net"]], stage["from"], stage["to"])
        if ext_r is None or est_r is None:
            continue
        for name in ("all", bucket(nets[stage["net"]]["dr"], [20, 50], " um")):
            group = groups[name]
            group[0] += 1
            group[1] += ext_r
            group[2] += est_r
            group[3] += stage["extracted"]
            group[4] += stage["estimated"]
    rows = [[name, count, f"{ext_r / 1e3:.0f}", f"{est_r / 1e3:.0f}", f"{est_r / ext_r:.3f}", f"{est_delay / ext_delay:.3f}"]
            for name, (count, ext_r, est_r, ext_delay, est_delay) in sorted(groups.items())]
    table("data wires, driver to load resistance by routed length",
          ["group", "stages", "extracted kohm", "estimated kohm", "ratio", "delay ratio"], rows)

    # path nets and every net: lengths, layers and RC
    path_nets = {stage["net"] for stage in stage_rows if not stage["cell"] and stage["net"] in nets}
    for title, selected in (("path nets", [nets[name] for name in path_nets]),
                            ("signal nets", [row for row in nets.values() if row["type"] == "SIGNAL"]),
                            ("clock nets", [row for row in nets.values() if row["type"] == "CLOCK"])):
        selected = [row for row in selected if row["net"] in extracted_rc and row["net"] in estimated_rc]
        rows = []
        for layer in LAYERS[1:]:
            gr = sum(row["gr_" + layer] for row in selected)
            dr = sum(row["dr_" + layer] for row in selected)
            rows.append([layer, f"{gr:.0f}", f"{dr:.0f}", f"{dr / gr:.3f}" if gr else "-",
                         f"{sum(row['gr_V' + layer[1:]] for row in selected):.0f}",
                         f"{sum(row['dr_V' + layer[1:]] for row in selected):.0f}"])
        gr = sum(row["gr"] for row in selected)
        dr = sum(row["dr"] for row in selected)
        rows.append(["all", f"{gr:.0f}", f"{dr:.0f}", f"{dr / gr:.3f}",
                     f"{sum(row['gr_vias'] for row in selected):.0f}", f"{sum(row['dr_vias'] for row in selected):.0f}"])
        table(f"{title} ({len(selected)}): length by layer, um, and vias from the layer up",
              ["layer", "global route", "routed", "ratio", "global vias", "routed vias"], rows)
        ext_c = sum(extracted_rc[row["net"]][0] for row in selected)
        est_c = sum(estimated_rc[row["net"]][0] for row in selected)
        ext_r = sum(extracted_rc[row["net"]][1] for row in selected)
        est_r = sum(estimated_rc[row["net"]][1] for row in selected)
        out.write(f"{title}: wire capacitance estimated {est_c:.0f} fF, extracted {ext_c:.0f} fF (ratio {est_c / ext_c:.3f}); "
                  f"resistance estimated {est_r / 1e3:.0f} kohm, extracted {ext_r / 1e3:.0f} kohm (ratio {est_r / ext_r:.3f})\n")
        figures[title.replace(" ", "_") + "_c_ratio"] = est_c / ext_c
        figures[title.replace(" ", "_") + "_r_ratio"] = est_r / ext_r

    # per-layer capacitance and resistance that the extraction and the estimate give
    fitted = [row for row in nets.values() if row["net"] in extracted_rc and row["net"] in estimated_rc and row["dr"] > 1.0]
    for row in fitted:
        row["c_ext"], row["r_ext"] = extracted_rc[row["net"]][0], extracted_rc[row["net"]][1] / 1e3
        row["c_est"], row["r_est"] = estimated_rc[row["net"]][0], estimated_rc[row["net"]][1] / 1e3
    columns_dr = ["dr_" + layer for layer in LAYERS[1:]]
    columns_gr = ["gr_" + layer for layer in LAYERS[1:]]
    rows = []
    fits = {}
    for name, columns, target in (("extracted C on routed length", columns_dr + ["dr_vias"], "c_ext"),
                                  ("extracted C on global-route length", columns_gr, "c_ext"),
                                  ("estimated C on global-route length", columns_gr, "c_est"),
                                  ("extracted R on routed length", columns_dr + ["dr_vias"], "r_ext"),
                                  ("extracted R on global-route length", columns_gr + ["gr_vias"], "r_ext"),
                                  ("estimated R on global-route length", columns_gr + ["gr_vias"], "r_est")):
        solution, rms, mean = least_squares(fitted, columns, target)
        fits[name] = solution
        rows.append([name] + [f"{solution[column]:.4f}" for column in columns[:6]]
                    + [f"{solution[columns[6]]:.4f}" if len(columns) > 6 else "-", f"{rms:.3f}", f"{mean:.3f}"])
    table(f"least-squares fit over {len(fitted)} nets (fF/um or kohm/um by layer; per via)",
          ["fit", "M2", "M3", "M4", "M5", "M6", "M7", "via", "rms", "mean"], rows)
    figures["fits"] = fits
    json.dump(figures, open(args.out + ".json", "w"), indent=1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wire_parser = commands.add_parser("wires")
    wire_parser.add_argument("--route", required=True)
    wire_parser.add_argument("--grt", required=True)
    wire_parser.add_argument("--out", required=True)
    stage_parser = commands.add_parser("stages")
    stage_parser.add_argument("--report", required=True)
    stage_parser.add_argument("--count", type=int, required=True)
    stage_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--report", required=True)
    compare_parser.add_argument("--count", type=int, required=True)
    compare_parser.add_argument("--extracted", required=True)
    compare_parser.add_argument("--estimated", required=True)
    compare_parser.add_argument("--nets", required=True)
    compare_parser.add_argument("--extracted-spef", required=True)
    compare_parser.add_argument("--estimated-spef", required=True)
    compare_parser.add_argument("--extracted-summary", required=True)
    compare_parser.add_argument("--estimated-summary", required=True)
    compare_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "wires":
        wires(args)
    elif args.command == "stages":
        stage_list(args)
    elif args.command == "compare":
        compare(args)


if __name__ == "__main__":
    main()
