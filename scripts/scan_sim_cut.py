#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)
SCAN_FLOP = re.compile(r"^SDF")


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{}").split(",")
    else:
        parts = [expression]
    return [net_name(part) for part in parts if part.strip() and "'" not in part]


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    with open(args.netlist) as netlist:
        text = netlist.read()

    # declarations, instances and assigns, in their order
    header = []
    instances = []
    assigns = []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    module_line = text[:text.index(";") + 1]
    for statement in body.split(";"):
        stripped = statement.strip()
        if not stripped:
            continue
        keyword = stripped.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            header.append(stripped)
        elif keyword == "assign":
            assigns.append(stripped)
        else:
            match = STATEMENT.match(stripped)
            if not match:
                sys.exit(f"cannot read statement: {stripped[:80]}")
            instances.append((match.group(1), match.group(2), stripped, CONNECTION.findall(match.group(3))))

    # drivers of every net
    driver = {}
    for index, (master, name, _, connections) in enumerate(instances):
        if master not in outputs:
            sys.exit(f"{name.strip()} has master {master}, which no LEF defines")
        for pin, expression in connections:
            if pin in outputs[master]:
                for net in nets_of(expression):
                    driver[net] = ("instance", index)
    for statement in assigns:
        left, right = statement[len("assign"):].split("=", 1)
        for net in nets_of(left):
            driver[net] = ("assign", nets_of(right))

    # Shift sees only the fan-in of the scan flops' SI, SE and CLK pins and of
    # the scan outputs. D is left open, so a flop whose SE is not high in
    # shift gives an unknown in the simulation instead of functional data.
    pending = []
    for master, name, _, connections in instances:
        if SCAN_FLOP.match(master):
            pending += [net for pin, expression in connections if pin in ("SI", "SE", "CLK") for net in nets_of(expression)]
    pending += [net for net in driver if net.startswith("scan_out[")]
    kept = {index for index, instance in enumerate(instances) if SCAN_FLOP.match(instance[0])}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        kind, source = driver[net]
        if kind == "assign":
            pending += source
            continue
        if source in kept:
            continue
        kept.add(source)
        master, _, _, connections = instances[source]
        pending += [net for pin, expression in connections if pin not in outputs[master] for net in nets_of(expression)]

    with open(args.out, "w") as out:
        out.write(module_line + "\n")
        for statement in header:
            out.write(f" {statement} ;\n")
        for index in sorted(kept):
            master, _, statement, _ = instances[index]
            if SCAN_FLOP.match(master):
                statement = re.sub(r"\.D\s*\([^()]*\)", ".D()", statement)
            out.write(f" {statement} ;\n")
        for statement in assigns:
            out.write(f" {statement} ;\n")
        out.write("endmodule\n")

    flops = sum(1 for index in kept if SCAN_FLOP.match(instances[index][0]))
    print(f"kept {len(kept)} of {len(instances)} instances, {flops} scan flops")


if __name__ == "__main__":
    main()
